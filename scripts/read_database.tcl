# ----------------------------------------------------------------------------
# read_database.tcl : read a hand-off database back and describe it
# ----------------------------------------------------------------------------
# The session reads the database alone, with no LEF or Liberty, so that what it
# reports is what the database itself holds.
read_db $::env(DATABASE)
set db    [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} { error "read_database: $::env(DATABASE) holds no design" }

set summary [open $::env(SUMMARY) w]
puts $summary "design [$block getName]"
puts $summary "tech [[$db getTech] getName] dbu [[$db getTech] getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $summary "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Instances by library
set used {}
set count 0
foreach inst [$block getInsts] {
    dict incr used [[[$inst getMaster] getLib] getName]
    incr count
}
puts $summary "instances $count"
foreach lib [$db getLibs] {
    set name [$lib getName]
    puts $summary "library $name masters [llength [$lib getMasters]] used [expr {[dict exists $used $name] ? [dict get $used $name] : 0}]"
}

# Hardened blocks and macros that the design places
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set location [$inst getLocation]
    puts $summary "placed [$inst getName] [$master getName] [[$master getLib] getName] [$inst getOrient] [lindex $location 0] [lindex $location 1]"
    dict set masters [$master getName] $master
}

# Each block master as the database holds it: its outline, pins and obstructions
dict for {name master} $masters {
    set pins [lsort [lmap term [$master getMTerms] { $term getName }]]
    set obstructions [llength [$master getObstructions]]
    puts $summary "master $name size [$master getWidth] [$master getHeight] pins [llength $pins] obstructions $obstructions"
    puts $summary "master_pins $name [join $pins { }]"
}
close $summary

# The database's own DEF, to be held to the DEF that sign-off read
write_def $::env(ROUNDTRIP_DEF)
