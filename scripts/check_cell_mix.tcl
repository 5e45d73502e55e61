# ----------------------------------------------------------------------------
# check_cell_mix.tcl : SLVT share and utilization of a placed database
# ----------------------------------------------------------------------------
# Reads CHECK_DB (a DEF, or an ODB of the layout tool) of level LEVEL. SLVT may
# be at most SLVT_LIMIT percent of the logic cells (taps, fillers and decaps
# left out). Utilization counts cells, taps and macros over the core area and
# leaves out the clock tree, so a database after the tree reads as before it.
# It is judged against UTILIZATION +- UTILIZATION_TOLERANCE where a target is
# given. Any failed rule ends the run with exit status 1.

source [file dirname [info script]]/../flow/common.tcl

set database $::env(CHECK_DB)
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_physical
    read_def $database
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc area_um2 {master} { expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu} }

set failures 0
proc rule {name ok detail} {
    puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Buffers and inverters reached from a clock port through repeaters and clock
# gates. The clock gates are the RTL's own and stay counted.
set clock_ports [expr {[info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : {clk ring_clk}}]
set tree {}
set queue {}
foreach name $clock_ports {
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} { lappend queue [$port getNet] }
}
set visited {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach term [$net getITerms] {
        if {[$term getIoType] ne "INPUT"} continue
        set inst [$term getInst]
        set master_name [[$inst getMaster] getName]
        set repeater [regexp {^(BUF|INV|CKINV|HB)} $master_name]
        if {!$repeater && ![string match ICG* $master_name]} continue
        if {$repeater} { dict set tree [$inst getName] 1 }
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
    }
}

# ----------------------------------------------------------------------------
# Cell counts and areas
# ----------------------------------------------------------------------------
set flavour_count [dict create L 0 R 0 SL 0 other 0]
set logic_cells 0
set tap_cells 0
set macros 0
set tree_cells 0
set tree_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        set used_area [expr {$used_area + [area_um2 $master]}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name] || [$master getType] eq "CORE_SPACER"} continue
    if {[dict exists $tree [$inst getName]]} {
        incr tree_cells
        set tree_area [expr {$tree_area + [area_um2 $master]}]
        continue
    }
    set used_area [expr {$used_area + [area_um2 $master]}]
    if {[regexp {^TAPCELL} $name] || [$master getType] eq "CORE_WELLTAP"} {
        incr tap_cells
        continue
    }
    incr logic_cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr flavour_count $flavour
    } else {
        dict incr flavour_count other
    }
}

# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 28.0}]
set slvt_share [expr {$logic_cells ? 100.0 * [dict get $flavour_count SL] / $logic_cells : 100.0}]
rule cells [expr {$logic_cells > 0}] "$logic_cells logic cells, $tap_cells taps, $macros macros"
rule slvt_share [expr {$slvt_share <= $slvt_limit}] [format "%.1f%% SLVT (at most %.1f): LVT %d, RVT %d, SLVT %d, other %d" \
    $slvt_share $slvt_limit [dict get $flavour_count L] [dict get $flavour_count R] [dict get $flavour_count SL] [dict get $flavour_count other]]
rule flavours [expr {[dict get $flavour_count other] == 0}] "[dict get $flavour_count other] cells of no known flavour"

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $used_area / $core_area}]
set detail [format "%.1f%% of %.0f um2 core (%.0f um2 used, clock tree of %d cells, %.1f um2, left out)" \
    $utilization $core_area $used_area $tree_cells $tree_area]
if {[info exists ::env(UTILIZATION)] && $::env(UTILIZATION) ne ""} {
    set target $::env(UTILIZATION)
    set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 2.0}]
    rule utilization [expr {abs($utilization - $target) <= $tolerance}] "$detail, target $target +- $tolerance"
} else {
    puts [format "%-5s %-14s %s" INFO utilization "$detail, no target for this level"]
}

puts "check_cell_mix: $failures failed"
exit [expr {$failures ? 1 : 0}]
