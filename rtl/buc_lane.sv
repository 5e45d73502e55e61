// ----------------------------------------------------------------------------
// buc_lane.sv : lane partition, pulse to drive code
// ----------------------------------------------------------------------------
module buc_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pulse_valid,
  input  logic [15:0] pulse_x,
  input  logic [15:0] pulse_y,
  input  logic [11:0] pulse_red,
  input  logic [11:0] pulse_green,
  input  logic [11:0] pulse_blue,
  output logic        drive_valid,
  output logic [11:0] drive_red,
  output logic [11:0] drive_green,
  output logic [11:0] drive_blue,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_address,
  input  logic [15:0] cfg_data,
  input  logic        knot_valid,
  input  logic [9:0]  knot_index,
  input  logic [63:0] knot_data,
  output logic        knot_credit,
  input  logic        mbist_en,
  input  logic [10:0] mbist_command,
  output logic [3:0]  mbist_fail,
  output logic        status_parity_error,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Reset and BIST pin registers
  // --------------------------------------------------------------------------
  logic reset;
  logic bist_active;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= mbist_en;
    end
  end

  // Chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  logic [15:0] origin_x;
  logic [15:0] origin_y;
  logic [15:0] scale_x;
  logic [15:0] scale_y;
  logic        clear_parity;

  buc_lane_config u_config (
    .clk          (clk),
    .reset        (reset),
    .cfg_write    (cfg_write),
    .cfg_address  (cfg_address),
    .cfg_data     (cfg_data),
    .origin_x     (origin_x),
    .origin_y     (origin_y),
    .scale_x      (scale_x),
    .scale_y      (scale_y),
    .clear_parity (clear_parity)
  );

  // --------------------------------------------------------------------------
  // Coordinate
  // --------------------------------------------------------------------------
  logic        read_valid;
  logic [4:0]  read_row;
  logic [4:0]  read_column;
  logic        cell_valid;
  logic [9:0]  cell_fraction_x;
  logic [9:0]  cell_fraction_y;
  logic [1:0]  cell_parity;
  logic [35:0] cell_intensity;

  buc_lane_coordinate u_coordinate (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .pulse_valid     (pulse_valid),
    .pulse_x         (pulse_x),
    .pulse_y         (pulse_y),
    .pulse_intensity ({pulse_blue, pulse_green, pulse_red}),
    .origin_x        (origin_x),
    .origin_y        (origin_y),
    .scale_x         (scale_x),
    .scale_y         (scale_y),
    .read_valid      (read_valid),
    .read_row        (read_row),
    .read_column     (read_column),
    .cell_valid      (cell_valid),
    .cell_fraction_x (cell_fraction_x),
    .cell_fraction_y (cell_fraction_y),
    .cell_parity     (cell_parity),
    .cell_intensity  (cell_intensity)
  );

  // --------------------------------------------------------------------------
  // Knot store
  // --------------------------------------------------------------------------
  logic [3:0][63:0] bank_data;

  buc_lane_knot_store u_knot_store (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .bist_active   (bist_active),
    .mbist_command (mbist_command),
    .knot_valid    (knot_valid),
    .knot_index    (knot_index),
    .knot_data     (knot_data),
    .read_valid    (read_valid),
    .read_row      (read_row),
    .read_column   (read_column),
    .bank_data     (bank_data),
    .knot_credit   (knot_credit),
    .mbist_fail    (mbist_fail)
  );

  // --------------------------------------------------------------------------
  // Corner steer
  // --------------------------------------------------------------------------
  logic             corner_valid;
  logic [3:0][63:0] corner_knot;
  logic [3:0][59:0] corner_field;
  logic [9:0]       corner_fraction_x;
  logic [9:0]       corner_fraction_y;
  logic [35:0]      corner_intensity;

  buc_lane_corner_steer u_corner_steer (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .cell_valid        (cell_valid),
    .cell_fraction_x   (cell_fraction_x),
    .cell_fraction_y   (cell_fraction_y),
    .cell_parity       (cell_parity),
    .cell_intensity    (cell_intensity),
    .bank_data         (bank_data),
    .clear_parity      (clear_parity),
    .corner_valid      (corner_valid),
    .corner_knot       (corner_knot),
    .corner_fraction_x (corner_fraction_x),
    .corner_fraction_y (corner_fraction_y),
    .corner_intensity  (corner_intensity),
    .parity_error      (status_parity_error)
  );

  for (genvar corner = 0; corner < 4; corner++) begin : g_field
    assign corner_field[corner] = corner_knot[corner][59:0];
  end

  // --------------------------------------------------------------------------
  // Interpolation
  // --------------------------------------------------------------------------
  logic             field_valid;
  logic [5:0][11:0] field_value;
  logic [35:0]      field_intensity;

  buc_lane_interpolate u_interpolate (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .corner_valid      (corner_valid),
    .corner_field      (corner_field),
    .corner_fraction_x (corner_fraction_x),
    .corner_fraction_y (corner_fraction_y),
    .corner_intensity  (corner_intensity),
    .field_valid       (field_valid),
    .field_value       (field_value),
    .field_intensity   (field_intensity)
  );

  // --------------------------------------------------------------------------
  // Gain and drive code
  // --------------------------------------------------------------------------
  buc_lane_gain u_gain (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .field_valid     (field_valid),
    .field_value     (field_value),
    .field_intensity (field_intensity),
    .drive_valid     (drive_valid),
    .drive_red       (drive_red),
    .drive_green     (drive_green),
    .drive_blue      (drive_blue)
  );

endmodule
