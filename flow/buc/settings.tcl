# ----------------------------------------------------------------------------
# settings.tcl : top layout settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------
set block_lef          $::env(LANE_VIEWS)/buc_lane.lef
set block_lib          $::env(LANE_VIEWS)/buc_lane_%s.lib
set lane_master        buc_lane

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site_width         0.054
set row_height         0.27
# The lane pitch is the least multiple of the M7 strap period that leaves this channel.
set lane_pitch_step    5.0
set least_channel      4.0
set most_channel       10.0
set end_column         12.5
set spine_height       30.78
# A row of margin north and south keeps the edge rails' via stacks inside the die.
set core_margin_y      0.27

set tap_master         TAPCELL_ASAP7_75t_L
set tap_distance       25
set lane_halo_y        1.08

# Pins: pulse on the west edge and drive on the east, both on M4 in lane order; the rest
# on M7 at the mouth of the centre channel, clear of the M7 straps.
set edge_pin_layer     M4
set north_pin_layer    M7
set north_pin_pitch    0.128
set lane_pin_order {
    west {pulse_valid pulse_ready pulse_x pulse_y pulse_red pulse_green pulse_blue}
    east {drive_valid drive_ready drive_red drive_green drive_blue}
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set signal_layers      M2-M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width         0.018
# M7 crosses each lane's M6 pins every 5 um per rail, VDD at 2.5 um and VSS at 5.0 um
# from the lane's west edge.
set m7_strap_width     0.544
set m7_strap_pitch     5.0
set m7_vdd_offset      2.5
# M8 and M9 straps stay under 0.5 um, where the spacing is 0.04 um; wider ones need
# 0.5 to 1.0 um, and no rail could then reach 40% of the layer. 0.44 um every 1.0 um
# per rail is 44%.
set m8_strap_width     0.44
set m8_strap_pitch     1.0
set m9_strap_width     0.44
set m9_strap_pitch     1.0
set bump_pitch         50.0
set bump_offset        25.0
set bump_pad           20.0
set bump_point_step    4.0
set cut_pitch_m6_m7    0.078
set cut_pitch_m8_m9    0.114
set stack_cuts         6
set m8_resistance      8.4e-3
set m9_resistance      8.9e-3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_corners      {ss}
set place_density      0.60
set port_buffer        BUFx3_ASAP7_75t_SL
set scan_chains {
    scan_in[0] scan_out[0]
    scan_in[1] scan_out[1]
    scan_in[2] scan_out[2]
    scan_in[3] scan_out[3]
    scan_in[4] scan_out[4]
}
# Chain 4 holds the ring_clk domain; chains 0 to 3 the clk domain and the lanes' own chains.
set ring_chain         4

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Every logic cell lies within the reach of a cluster. The core is cut into rectangles of
# the pitch, x by y, and each that holds rows gets a cluster of the kinds, cells and counts
# below.
set spare_reach        40.0
set spare_pitch        {40.0 62.0}
set spare_ties {
    tie_low        TIELOx1_ASAP7_75t_L    1
    tie_high       TIEHIx1_ASAP7_75t_L    1
}
set spare_mix {
    inverter       INVx2_ASAP7_75t_L      3
    buffer         BUFx2_ASAP7_75t_L      4
    strong_buffer  BUFx12f_ASAP7_75t_L    2
    nand2          NAND2x1_ASAP7_75t_L    4
    nor2           NOR2x1_ASAP7_75t_L     4
    and_or         AO21x1_ASAP7_75t_L     2
    or_and         OA21x2_ASAP7_75t_L     2
    mux            AO22x1_ASAP7_75t_L     2
    xor2           XOR2x1_ASAP7_75t_L     1
    xnor2          XNOR2x1_ASAP7_75t_L    1
    flop           SDFHx1_ASAP7_75t_L     3
}

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
set supply_volts       0.70
set trial_input_activity 0.2
# Trial power of one lane at an input activity of 0.2, from its placed run
set lane_power_mw      44.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Setup is repaired at SS, hold at SS and FF.
set route_corners      {ss ff}
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_wire_layer   M5
# Slew at register pins at SS, under the 60 ps that sign-off allows at TT
set clock_max_slew     45
# Port registers stay within 30 ps of the mean arrival.
set clock_max_skew     20
# The trunks run 280 um from the centre to each end column; a buffer every 60 um keeps
# the slew at every tree pin under the limit, not only at the registers.
set clock_buffer_distance 60
# Flat timing reads block hold a few ps worse than the block alone.
set hold_margin        10
set setup_margin       5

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
set filler_cells       [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
