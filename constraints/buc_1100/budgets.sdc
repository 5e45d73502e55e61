# ----------------------------------------------------------------------------
# budgets.sdc : top margins, drivers, port budgets and crossings (1100 MHz)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Margins, both clocks
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs inside the lanes have a typical view only, so they get 10% each way.
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------
if {![info exists timing_view] || !$timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------
set core [at_mean_arrival clk]

# Pulse stream, west edge
set pulse_in [get_ports {pulse_valid* pulse_x* pulse_y* pulse_red* pulse_green* pulse_blue*}]
set_input_delay  {*}$core -max 450 $pulse_in
set_input_delay  {*}$core -min 0   $pulse_in
set_output_delay {*}$core -max 450 [get_ports pulse_ready*]
set_output_delay {*}$core -min 0   [get_ports pulse_ready*]

# Drive codes, east edge
set drive_out [get_ports {drive_valid* drive_red* drive_green* drive_blue*}]
set_output_delay {*}$core -max 550 $drive_out
set_output_delay {*}$core -min 0   $drive_out
set_input_delay  {*}$core -max 550 [get_ports drive_ready*]
set_input_delay  {*}$core -min 0   [get_ports drive_ready*]

# Grid loader, north edge
set grid_in [get_ports {grid_tdata* grid_tvalid grid_tuser grid_tlast}]
set_input_delay  {*}$core -max 500 $grid_in
set_input_delay  {*}$core -min 0   $grid_in
set_output_delay {*}$core -max 500 [get_ports grid_tready]
set_output_delay {*}$core -min 0   [get_ports grid_tready]

# BIST status, north edge
set bist_out [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -max 500 $bist_out
set_output_delay {*}$core -min 0   $bist_out

# Scan chains 0 to 3
# Chain 0 runs from its north pin to lane 0 at the west end, 278 um, so at 909 ps the scan
# ports take the shortest budget on clk, 450 ps, in place of release 1.3's 500 ps.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$core -max 450 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 450 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------
set ring [at_mean_arrival ring_clk]

# Register ring, north edge
set ring_in [get_ports {ring_in_valid ring_in_start ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_start ring_out_data*}]
set_input_delay  {*}$ring -max 4000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# Scan chain 4
set_input_delay  {*}$ring -max 4000 [get_ports {scan_in[4]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[4]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# rst_n enters clk through a two-flop synchronizer, so only the wire to its first
# stage is bounded, to one clk period.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer, not hold, decides when rst_n is seen.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n enters ring_clk through a two-flop synchronizer; bounded to one clk
# period, well inside a ring_clk period.
set_max_delay 909 -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizer, not hold, decides when ring_rst_n is seen.
set_false_path -hold -from [get_ports ring_rst_n]

# mbist_en enters clk through a two-flop synchronizer and is free only in bist.
set_max_delay 909 -ignore_clock_latency -from [get_ports mbist_en]
# The synchronizer, not hold, decides when mbist_en is seen.
set_false_path -hold -from [get_ports mbist_en]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# Transfer and snapshot data are held until a synchronized acknowledge, and requests
# pass two-flop synchronizers. The skew between held data bits is bounded to one clk
# period, so the data has settled when the synchronized request is seen.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold is meaningless between unrelated clocks; the handshake keeps the data stable.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound from ring_clk into clk, for the transfer data and its request.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold is meaningless between unrelated clocks; the handshake keeps the data stable.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
