# ----------------------------------------------------------------------------
# budgets.sdc : lane margins, drivers and port budgets (1100 MHz)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# clk margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets 10% each way.
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------
# Timing views are written without the driving cell, which would add its delay to every arc.
if {![info exists timing_view] || !$timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Every lane port is registered next to its pin, so each side of the boundary has half
# the period (454.5 ps of 909).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half_period 454.5

# Reset
set_input_delay {*}$outside -max $half_period [get_ports rst_n]
set_input_delay {*}$outside -min 0            [get_ports rst_n]

# Pulse
set pulse_in [get_ports {pulse_valid pulse_x* pulse_y* pulse_red* pulse_green* pulse_blue*}]
set_input_delay  {*}$outside -max $half_period $pulse_in
set_input_delay  {*}$outside -min 0            $pulse_in

# Drive
set drive_out [get_ports {drive_valid drive_red* drive_green* drive_blue*}]
set_output_delay {*}$outside -max $half_period $drive_out
set_output_delay {*}$outside -min 0            $drive_out

# Configuration
set config_in [get_ports {cfg_write cfg_address* cfg_data*}]
set_input_delay {*}$outside -max $half_period $config_in
set_input_delay {*}$outside -min 0            $config_in

# Knot load
set knot_in [get_ports {knot_valid knot_index* knot_data*}]
set_input_delay  {*}$outside -max $half_period $knot_in
set_input_delay  {*}$outside -min 0            $knot_in
set_output_delay {*}$outside -max $half_period [get_ports knot_credit]
set_output_delay {*}$outside -min 0            [get_ports knot_credit]

# BIST
set bist_in [get_ports {mbist_en mbist_command*}]
set_input_delay  {*}$outside -max $half_period $bist_in
set_input_delay  {*}$outside -min 0            $bist_in
set_output_delay {*}$outside -max $half_period [get_ports mbist_fail*]
set_output_delay {*}$outside -min 0            [get_ports mbist_fail*]

# Status
set_output_delay {*}$outside -max $half_period [get_ports status_parity_error]
set_output_delay {*}$outside -min 0            [get_ports status_parity_error]

# Scan
set_input_delay  {*}$outside -max $half_period [get_ports scan_in*]
set_input_delay  {*}$outside -min 0            [get_ports scan_in*]
set_output_delay {*}$outside -max $half_period [get_ports scan_out*]
set_output_delay {*}$outside -min 0            [get_ports scan_out*]

# Scan enable, held at 0 outside scan shift
set_input_delay  {*}$outside -max $half_period [get_ports scan_en]
set_input_delay  {*}$outside -min 0            [get_ports scan_en]
