# ----------------------------------------------------------------------------
# drop_spare_cluster.tcl : a database with one spare cluster removed
# ----------------------------------------------------------------------------
read_db $::env(SPARES_DB)
set block   [ord::get_db_block]
set cluster $::env(SPARES_DROP)

set net [$block findNet spare_${cluster}_tie_low]
if {$net eq "NULL"} { error "no spare cluster $cluster in $::env(SPARES_DB)" }
$net setDoNotTouch 0

set removed 0
foreach inst [$block getInsts] {
    if {![string match spare_${cluster}_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
}
odb::dbNet_destroy $net
puts "removed cluster $cluster: $removed cells"
write_db $::env(SPARES_FAULT_DB)
