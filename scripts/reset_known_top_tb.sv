// ----------------------------------------------------------------------------
// reset_known_top_tb.sv : top control outputs known after reset
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_known_top_tb;

  // A derivative's lane count comes from its design file's macro.
`ifdef BUC_LANES
  localparam int  LANES       = `BUC_LANES;
`else
  localparam int  LANES       = 8;
`endif
  localparam real RESET_NS    = 100.0;
  localparam real CHECK_NS    = 60.0;
  localparam int  AFTER_CYCLES = 2000;
  localparam int  OUTPUTS     = 7;

  // --------------------------------------------------------------------------
  // Design under test, every input held at a known idle value
  // --------------------------------------------------------------------------
  logic                 clk           = 1'b0;
  logic                 ring_clk      = 1'b0;
  logic                 rst_n         = 1'b0;
  logic                 ring_rst_n    = 1'b0;
  logic [LANES-1:0]     pulse_valid   = '0;
  logic [LANES-1:0]     pulse_ready;
  logic [16*LANES-1:0]  pulse_x       = '0;
  logic [16*LANES-1:0]  pulse_y       = '0;
  logic [12*LANES-1:0]  pulse_red     = '0;
  logic [12*LANES-1:0]  pulse_green   = '0;
  logic [12*LANES-1:0]  pulse_blue    = '0;
  logic [LANES-1:0]     drive_valid;
  logic [LANES-1:0]     drive_ready   = '1;
  logic [12*LANES-1:0]  drive_red;
  logic [12*LANES-1:0]  drive_green;
  logic [12*LANES-1:0]  drive_blue;
  logic [63:0]          grid_tdata    = '0;
  logic                 grid_tvalid   = 1'b0;
  logic                 grid_tuser    = 1'b0;
  logic                 grid_tlast    = 1'b0;
  logic                 grid_tready;
  logic                 ring_in_valid = 1'b0;
  logic                 ring_in_start = 1'b0;
  logic [15:0]          ring_in_data  = '0;
  logic                 ring_out_valid;
  logic                 ring_out_start;
  logic [15:0]          ring_out_data;
  logic                 test_mode     = 1'b0;
  logic                 scan_en       = 1'b0;
  logic [4:0]           scan_in       = '0;
  logic [4:0]           scan_out;
  logic                 mbist_en      = 1'b0;
  logic                 mbist_done;
  logic                 mbist_fail;

  buc dut (.*);

  always #0.5 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  task automatic release_resets();
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  // scan_out is left out: in functional mode it shows the last data flop of a
  // chain, which has no reset, and it carries meaning only while shifting
  string names [OUTPUTS] = '{"pulse_ready", "drive_valid", "grid_tready", "ring_out_valid",
                             "ring_out_start", "mbist_done", "mbist_fail"};
  logic [63:0] value [OUTPUTS];
  int          width [OUTPUTS];

  always_comb begin
    value[0] = 64'(pulse_ready);
    value[1] = 64'(drive_valid);
    value[2] = 64'(grid_tready);
    value[3] = 64'(ring_out_valid);
    value[4] = 64'(ring_out_start);
    value[5] = 64'(mbist_done);
    value[6] = 64'(mbist_fail);
  end

  initial begin
    width[0] = $bits(pulse_ready);
    width[1] = $bits(drive_valid);
    width[2] = $bits(grid_tready);
    width[3] = $bits(ring_out_valid);
    width[4] = $bits(ring_out_start);
    width[5] = $bits(mbist_done);
    width[6] = $bits(mbist_fail);
  end

  `include "reset_known_body.svh"

endmodule
