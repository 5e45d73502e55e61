// ----------------------------------------------------------------------------
// reset_known_lane_tb.sv : lane control outputs known after reset
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_known_lane_tb;

  localparam real RESET_NS     = 40.0;
  localparam real CHECK_NS     = 10.0;
  localparam int  AFTER_CYCLES = 2000;
  localparam int  OUTPUTS      = 4;

  // --------------------------------------------------------------------------
  // Design under test, every input held at a known idle value
  // --------------------------------------------------------------------------
  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic        pulse_valid   = 1'b0;
  logic [15:0] pulse_x       = '0;
  logic [15:0] pulse_y       = '0;
  logic [11:0] pulse_red     = '0;
  logic [11:0] pulse_green   = '0;
  logic [11:0] pulse_blue    = '0;
  logic        drive_valid;
  logic [11:0] drive_red;
  logic [11:0] drive_green;
  logic [11:0] drive_blue;
  logic        cfg_write     = 1'b0;
  logic [3:0]  cfg_address   = '0;
  logic [15:0] cfg_data      = '0;
  logic        knot_valid    = 1'b0;
  logic [9:0]  knot_index    = '0;
  logic [63:0] knot_data     = '0;
  logic        knot_credit;
  logic        mbist_en      = 1'b0;
  logic [10:0] mbist_command = '0;
  logic [3:0]  mbist_fail;
  logic        status_parity_error;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [3:0]  scan_in       = '0;
  logic [3:0]  scan_out;

  buc_lane dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pulse_valid         (pulse_valid),
    .pulse_x             (pulse_x),
    .pulse_y             (pulse_y),
    .pulse_red           (pulse_red),
    .pulse_green         (pulse_green),
    .pulse_blue          (pulse_blue),
    .drive_valid         (drive_valid),
    .drive_red           (drive_red),
    .drive_green         (drive_green),
    .drive_blue          (drive_blue),
    .cfg_write           (cfg_write),
    .cfg_address         (cfg_address),
    .cfg_data            (cfg_data),
    .knot_valid          (knot_valid),
    .knot_index          (knot_index),
    .knot_data           (knot_data),
    .knot_credit         (knot_credit),
    .mbist_en            (mbist_en),
    .mbist_command       (mbist_command),
    .mbist_fail          (mbist_fail),
    .status_parity_error (status_parity_error),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  always #0.5 clk = ~clk;

  task automatic release_resets();
    rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  string names [OUTPUTS] = '{"knot_credit", "drive_valid", "mbist_fail", "status_parity_error"};
  logic [63:0] value [OUTPUTS];
  int          width [OUTPUTS];

  always_comb begin
    value[0] = 64'(knot_credit);
    value[1] = 64'(drive_valid);
    value[2] = 64'(mbist_fail);
    value[3] = 64'(status_parity_error);
  end

  initial begin
    width[0] = $bits(knot_credit);
    width[1] = $bits(drive_valid);
    width[2] = $bits(mbist_fail);
    width[3] = $bits(status_parity_error);
  end

  `include "reset_known_body.svh"

endmodule
