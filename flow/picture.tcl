# ----------------------------------------------------------------------------
# picture.tcl : layout picture of a stage from its DEF
# ----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
if {[info exists ::env(BLOCK_LEF)]} { read_lef $::env(BLOCK_LEF) }
read_def $::env(PICTURE_DEF)

# Supply straps would hide the cells. A record's picture may leave out the signal wires too.
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {[info exists ::env(PICTURE_CELLS_ONLY)]} { lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false} }
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
save_image -width $width {*}$options $::env(PICTURE_PNG)
