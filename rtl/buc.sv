// ----------------------------------------------------------------------------
// buc.sv : brightness uniformity compensator top level
// ----------------------------------------------------------------------------
module buc #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic [LANES-1:0]      pulse_valid,
  output logic [LANES-1:0]      pulse_ready,
  input  logic [16*LANES-1:0]   pulse_x,
  input  logic [16*LANES-1:0]   pulse_y,
  input  logic [12*LANES-1:0]   pulse_red,
  input  logic [12*LANES-1:0]   pulse_green,
  input  logic [12*LANES-1:0]   pulse_blue,
  output logic [LANES-1:0]      drive_valid,
  input  logic [LANES-1:0]      drive_ready,
  output logic [12*LANES-1:0]   drive_red,
  output logic [12*LANES-1:0]   drive_green,
  output logic [12*LANES-1:0]   drive_blue,
  input  logic [63:0]           grid_tdata,
  input  logic                  grid_tvalid,
  input  logic                  grid_tuser,
  input  logic                  grid_tlast,
  output logic                  grid_tready,
  input  logic                  ring_in_valid,
  input  logic                  ring_in_start,
  input  logic [15:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic                  ring_out_start,
  output logic [15:0]           ring_out_data,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [4:0]            scan_in,
  output logic [4:0]            scan_out,
  input  logic                  mbist_en,
  output logic                  mbist_done,
  output logic                  mbist_fail
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // The synchronized core reset is registered once for each unit and each
  // lane, and every lane registers it again at its pin.
  logic             core_reset_n;
  logic             ring_reset_n;
  logic             distribution_reset_n;
  logic             collection_reset_n;
  logic             loader_reset_n;
  logic             control_reset_n;
  logic             bist_reset_n;
  logic [LANES-1:0] lane_reset_n;

  buc_reset_synchronizer u_core_reset (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .reset_n     (core_reset_n)
  );

  buc_reset_synchronizer u_ring_reset (
    .clk         (ring_clk),
    .reset_pin_n (ring_rst_n),
    .reset_n     (ring_reset_n)
  );

  always_ff @(posedge clk) begin
    distribution_reset_n <= core_reset_n;
    collection_reset_n   <= core_reset_n;
    loader_reset_n       <= core_reset_n;
    control_reset_n      <= core_reset_n;
    bist_reset_n         <= core_reset_n;
    lane_reset_n         <= {LANES{core_reset_n}};
  end

  // Chains are stitched after synthesis
  assign scan_out = 5'b00000;

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------
  logic                 bist_active;
  logic                 collar_enable;
  logic [10:0]          mbist_command;
  logic [4*LANES-1:0]   lane_mbist_fail;
  logic [4*LANES-1:0]   fail_bits;

  buc_mbist_controller #(
    .LANES (LANES)
  ) u_mbist (
    .clk           (clk),
    .rst_n         (bist_reset_n),
    .mbist_en      (mbist_en),
    .lane_fail     (lane_mbist_fail),
    .bist_active   (bist_active),
    .collar_enable (collar_enable),
    .command       (mbist_command),
    .fail_bits     (fail_bits),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // --------------------------------------------------------------------------
  // Pulse distribution
  // --------------------------------------------------------------------------
  logic [LANES-1:0]     lane_enable;
  logic [LANES-1:0]     lane_armed;
  logic [LANES-1:0]     ready_status;
  logic [LANES-1:0]     lane_pulse_valid;
  logic [16*LANES-1:0]  lane_pulse_x;
  logic [16*LANES-1:0]  lane_pulse_y;
  logic [12*LANES-1:0]  lane_pulse_red;
  logic [12*LANES-1:0]  lane_pulse_green;
  logic [12*LANES-1:0]  lane_pulse_blue;

  buc_pulse_distribution #(
    .LANES (LANES)
  ) u_distribution (
    .clk              (clk),
    .rst_n            (distribution_reset_n),
    .lane_enable      (lane_enable),
    .lane_armed       (lane_armed),
    .bist_active      (bist_active),
    .pulse_valid      (pulse_valid),
    .pulse_x          (pulse_x),
    .pulse_y          (pulse_y),
    .pulse_red        (pulse_red),
    .pulse_green      (pulse_green),
    .pulse_blue       (pulse_blue),
    .pulse_ready      (pulse_ready),
    .ready_status     (ready_status),
    .lane_pulse_valid (lane_pulse_valid),
    .lane_pulse_x     (lane_pulse_x),
    .lane_pulse_y     (lane_pulse_y),
    .lane_pulse_red   (lane_pulse_red),
    .lane_pulse_green (lane_pulse_green),
    .lane_pulse_blue  (lane_pulse_blue)
  );

  // --------------------------------------------------------------------------
  // Drive collection
  // --------------------------------------------------------------------------
  logic [LANES-1:0]     lane_drive_valid;
  logic [12*LANES-1:0]  lane_drive_red;
  logic [12*LANES-1:0]  lane_drive_green;
  logic [12*LANES-1:0]  lane_drive_blue;
  logic [LANES-1:0]     clear_lanes;
  logic [LANES-1:0]     overrun;
  logic [16*LANES-1:0]  drops;

  buc_drive_collection #(
    .LANES (LANES)
  ) u_collection (
    .clk              (clk),
    .rst_n            (collection_reset_n),
    .lane_drive_valid (lane_drive_valid),
    .lane_drive_red   (lane_drive_red),
    .lane_drive_green (lane_drive_green),
    .lane_drive_blue  (lane_drive_blue),
    .drive_ready      (drive_ready),
    .clear            (clear_lanes),
    .drive_valid      (drive_valid),
    .drive_red        (drive_red),
    .drive_green      (drive_green),
    .drive_blue       (drive_blue),
    .overrun          (overrun),
    .drops            (drops)
  );

  // --------------------------------------------------------------------------
  // Grid loader
  // --------------------------------------------------------------------------
  logic                 clear_loader;
  logic                 loader_error;
  logic [LANES-1:0]     knot_credit;
  logic [LANES-1:0]     knot_valid;
  logic [9:0]           knot_index;
  logic [63:0]          knot_data;

  buc_grid_loader #(
    .LANES (LANES)
  ) u_loader (
    .clk          (clk),
    .rst_n        (loader_reset_n),
    .bist_active  (bist_active),
    .error_clear  (clear_loader),
    .grid_tdata   (grid_tdata),
    .grid_tvalid  (grid_tvalid),
    .grid_tuser   (grid_tuser),
    .grid_tlast   (grid_tlast),
    .grid_tready  (grid_tready),
    .knot_credit  (knot_credit),
    .knot_valid   (knot_valid),
    .knot_index   (knot_index),
    .knot_data    (knot_data),
    .loader_error (loader_error)
  );

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------
  logic [LANES-1:0]     lane_parity_error;
  logic [LANES-1:0]     cfg_write;
  logic [3:0]           cfg_address;
  logic [15:0]          cfg_data;

  buc_register_ring #(
    .LANES (LANES)
  ) u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .clk               (clk),
    .rst_n             (control_reset_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_start     (ring_in_start),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_start    (ring_out_start),
    .ring_out_data     (ring_out_data),
    .bist_active       (bist_active),
    .mbist_done        (mbist_done),
    .loader_error      (loader_error),
    .armed_status      (ready_status),
    .overrun           (overrun),
    .lane_parity_error (lane_parity_error),
    .mbist_fail        (fail_bits),
    .drops             (drops),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_data          (cfg_data),
    .lane_enable       (lane_enable),
    .lane_armed        (lane_armed),
    .clear_lanes       (clear_lanes),
    .clear_loader      (clear_loader)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [4*LANES-1:0]   lane_scan_in;
  logic [4*LANES-1:0]   lane_scan_out;

  // Scan chains 0 to 3 pass the north row west to east and the south row back,
  // and the top's own clk flops are stitched after the last lane
  for (genvar position = 0; position < LANES; position++) begin : g_scan_order
    localparam int ROW_LANES = LANES / 2;
    localparam int LANE = (position < ROW_LANES) ? position : (3 * ROW_LANES - 1 - position);
    localparam int PREVIOUS = (position == 0) ? 0 :
                              (position - 1 < ROW_LANES) ? (position - 1) : (3 * ROW_LANES - position);

    if (position == 0) begin : g_first
      assign lane_scan_in[4*LANE +: 4] = scan_in[3:0];
    end else begin : g_next
      assign lane_scan_in[4*LANE +: 4] = lane_scan_out[4*PREVIOUS +: 4];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    buc_lane u_lane (
      .clk                 (clk),
      .rst_n               (lane_reset_n[lane]),
      .pulse_valid         (lane_pulse_valid[lane]),
      .pulse_x             (lane_pulse_x[16*lane +: 16]),
      .pulse_y             (lane_pulse_y[16*lane +: 16]),
      .pulse_red           (lane_pulse_red[12*lane +: 12]),
      .pulse_green         (lane_pulse_green[12*lane +: 12]),
      .pulse_blue          (lane_pulse_blue[12*lane +: 12]),
      .drive_valid         (lane_drive_valid[lane]),
      .drive_red           (lane_drive_red[12*lane +: 12]),
      .drive_green         (lane_drive_green[12*lane +: 12]),
      .drive_blue          (lane_drive_blue[12*lane +: 12]),
      .cfg_write           (cfg_write[lane]),
      .cfg_address         (cfg_address),
      .cfg_data            (cfg_data),
      .knot_valid          (knot_valid[lane]),
      .knot_index          (knot_index),
      .knot_data           (knot_data),
      .knot_credit         (knot_credit[lane]),
      .mbist_en            (collar_enable),
      .mbist_command       (mbist_command),
      .mbist_fail          (lane_mbist_fail[4*lane +: 4]),
      .status_parity_error (lane_parity_error[lane]),
      .test_mode           (test_mode),
      .scan_en             (scan_en),
      .scan_in             (lane_scan_in[4*lane +: 4]),
      .scan_out            (lane_scan_out[4*lane +: 4])
    );
  end

endmodule
