# ----------------------------------------------------------------------------
# scan_swap.tcl : plain flops to their scan twins
# ----------------------------------------------------------------------------
source [file dirname [info script]]/common.tcl

open_stage 2_power_grid $place_corners
set block [ord::get_db_block]
set db    [ord::get_db]

# Each DFFHQNxN becomes SDFHxN of the same flavour: both store D and drive QN, so the
# function in normal mode is unchanged. SE goes to scan_en; SI stays open until the
# chains are stitched after the first placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net } }
    [$scan_flop findITerm SE] connect $scan_enable
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    incr swapped
}
puts "Scan swap: $swapped flops"
global_connect

# No plain flop may stay.
set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
if {$plain} { error "scan swap: $plain plain flops left" }

save_stage 3_scan
