# ----------------------------------------------------------------------------
# eco_picture.tcl : lane picture with spares and patched cells marked
# ----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# Patched cells from the patch table
set patch_file [open $::env(ECO_PATCH)]
set patched {}
foreach line [split [read $patch_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend patched [lindex $line 0]
}
close $patch_file
set patched [lsort -unique $patched]

# The picture session has no selection, so the marks are drawn as obstructions of the
# scratch database on two layers that the lane does not use: M8 over each cluster and M9
# around each patched cell. Nothing is written back.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
set margin [expr {[$block getDbUnitsPerMicron] * 3 / 2}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[regexp {^spare_(\d+)_} $name -> cluster]} {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[info exists extent($cluster)]} {
            lassign $extent($cluster) x_min y_min x_max y_max
            set corners [list [expr {min($x_min, [$box xMin])}] [expr {min($y_min, [$box yMin])}] \
                              [expr {max($x_max, [$box xMax])}] [expr {max($y_max, [$box yMax])}]]
        }
        set extent($cluster) $corners
    }
    if {$name in $patched} {
        odb::dbObstruction_create $block $m9 [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
}
foreach cluster [array names extent] {
    lassign $extent($cluster) x_min y_min x_max y_max
    odb::dbObstruction_create $block $m8 [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
        [expr {$x_max + $margin}] [expr {$y_max + $margin}]
}

# Supply straps would hide the cells.
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_PNG)
