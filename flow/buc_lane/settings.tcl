# ----------------------------------------------------------------------------
# settings.tcl : lane layout settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_utilization 0.52
set aspect_ratio       1.7
# Area that scan flops, port buffers and repair add to the synthesized cells before the tree.
set cell_growth        1.10
set core_margin        0.54
set site_width         0.054
set row_height         0.27

set sram_master        fakeram_256x64
# Channel on each SRAM's west (pin) side, 260 sites
set sram_channel       14.04
set sram_halo          1.08
set tap_master         TAPCELL_ASAP7_75t_L
set tap_distance       25

set pin_layer          M5
# Share of the port edge that each group spans, west to east.
set pin_groups {
    pulse  0.02 0.36 {pulse_valid pulse_x* pulse_y* pulse_red* pulse_green* pulse_blue*}
    middle 0.36 0.64 {cfg_* knot_* rst_n test_mode scan_* mbist_* status_*}
    drive  0.64 0.98 {drive_valid drive_red* drive_green* drive_blue*}
}

# ----------------------------------------------------------------------------
# Routing layers and M6 bands
# ----------------------------------------------------------------------------
set signal_layers      M2-M6
# One third of M6 is left to the top as free horizontal bands.
set band_pitch         5.76
set band_height        1.92
set band_offset        0.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width         0.018
set m5_strap_width     0.216
set m5_strap_spacing   0.072
set m5_strap_pitch     1.08
set m6_strap_width     0.544
set m6_strap_spacing   0.192
# M7 straps of the top cross the lane every 5 um per rail.
set m7_feed_pitch      5.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_corners      {ss}
set place_density      0.60
# Scan chains, input and output port of each
set scan_chains {
    scan_in[0] scan_out[0]
    scan_in[1] scan_out[1]
    scan_in[2] scan_out[2]
    scan_in[3] scan_out[3]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Every logic cell lies within the reach of a cluster. The core is cut into rectangles of
# the pitch, x by y, and each that holds rows gets a cluster of the kinds, cells and counts
# below.
set spare_reach        25.0
set spare_pitch        {30.0 30.0}
set spare_ties {
    tie_low        TIELOx1_ASAP7_75t_L    1
    tie_high       TIEHIx1_ASAP7_75t_L    1
}
set spare_mix {
    inverter       INVx2_ASAP7_75t_L      2
    buffer         BUFx2_ASAP7_75t_L      2
    strong_buffer  BUFx12f_ASAP7_75t_L    1
    nand2          NAND2x1_ASAP7_75t_L    3
    nor2           NOR2x1_ASAP7_75t_L     3
    and_or         AO21x1_ASAP7_75t_L     2
    or_and         OA21x2_ASAP7_75t_L     2
    mux            AO22x1_ASAP7_75t_L     2
    xor2           XOR2x1_ASAP7_75t_L     1
    xnor2          XNOR2x1_ASAP7_75t_L    1
    flop           SDFHx1_ASAP7_75t_L     2
}

# ----------------------------------------------------------------------------
# Static drop at the floorplan
# ----------------------------------------------------------------------------
set trial_input_activity 0.2
# M7 straps of the top over the lane, x of the first crossing by rail
set m7_feed_offset     {VDD 2.5 VSS 5.0}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Setup is repaired at SS, hold at SS and FF.
set route_corners        {ss ff}
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer    BUFx12f_ASAP7_75t_L
# Clock wires are estimated as M5, where the tree is routed, not at the platform's mean.
set clock_wire_layer     M5
# Slew at register pins at SS, under the 60 ps that sign-off allows at TT
set clock_max_slew       50
# Port registers stay within 30 ps of the mean arrival.
set clock_max_skew       30
set macro_clock_pin      clk
# Leaf buffer of each SRAM, in the channel west of its clock pin
set macro_clock_buffer   BUFx12f_ASAP7_75t_L
set macro_buffer_offset  2.0
# Block timing reads 4 to 6 ps worse in flat timing of the top, so hold keeps more.
set hold_margin          10
set setup_margin         5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Decap cells of each flavour, largest first
set decap_cells        [concat {*}[lmap vt {L R SL} { lmap size {10 6 4 2 1} { format DECAPx%d_ASAP7_75t_%s $size $vt } }]]
set route_end_iterations 64
set extraction_rules     $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers of each flavour, whose implant matches its neighbours, in the gaps that
# no decap fits
set filler_cells         [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
