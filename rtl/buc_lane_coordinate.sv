// ----------------------------------------------------------------------------
// buc_lane_coordinate.sv : mirror position to lattice cell and fraction
// ----------------------------------------------------------------------------
module buc_lane_coordinate (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        pulse_valid,
  input  logic [15:0] pulse_x,
  input  logic [15:0] pulse_y,
  input  logic [35:0] pulse_intensity,
  input  logic [15:0] origin_x,
  input  logic [15:0] origin_y,
  input  logic [15:0] scale_x,
  input  logic [15:0] scale_y,
  output logic        read_valid,
  output logic [4:0]  read_row,
  output logic [4:0]  read_column,
  output logic        cell_valid,
  output logic [9:0]  cell_fraction_x,
  output logic [9:0]  cell_fraction_y,
  output logic [1:0]  cell_parity,
  output logic [35:0] cell_intensity
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic        input_clk;
  logic        input_valid;
  logic [15:0] input_x;
  logic [15:0] input_y;
  logic [35:0] input_intensity;

  buc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (pulse_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= pulse_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    input_x         <= pulse_x;
    input_y         <= pulse_y;
    input_intensity <= pulse_intensity;
  end

  // --------------------------------------------------------------------------
  // Subtract origin
  // --------------------------------------------------------------------------
  logic               offset_clk;
  logic               offset_valid;
  logic signed [16:0] offset_x;
  logic signed [16:0] offset_y;
  logic [35:0]        offset_intensity;

  buc_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= input_valid;
    end
  end

  always_ff @(posedge offset_clk) begin
    offset_x         <= $signed({1'b0, input_x}) - $signed({1'b0, origin_x});
    offset_y         <= $signed({1'b0, input_y}) - $signed({1'b0, origin_y});
    offset_intensity <= input_intensity;
  end

  // --------------------------------------------------------------------------
  // Multiply by the low and high scale bytes
  // --------------------------------------------------------------------------
  logic               partial_clk;
  logic               partial_valid;
  logic signed [24:0] partial_low_x;
  logic signed [24:0] partial_high_x;
  logic signed [24:0] partial_low_y;
  logic signed [24:0] partial_high_y;
  logic [35:0]        partial_intensity;

  buc_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (offset_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= offset_valid;
    end
  end

  always_ff @(posedge partial_clk) begin
    partial_low_x     <= offset_x * $signed({1'b0, scale_x[7:0]});
    partial_high_x    <= offset_x * $signed({1'b0, scale_x[15:8]});
    partial_low_y     <= offset_y * $signed({1'b0, scale_y[7:0]});
    partial_high_y    <= offset_y * $signed({1'b0, scale_y[15:8]});
    partial_intensity <= offset_intensity;
  end

  // --------------------------------------------------------------------------
  // Sum of partial products, shifted right by 12
  // --------------------------------------------------------------------------
  logic               position_clk;
  logic               position_valid;
  logic signed [32:0] product_x;
  logic signed [32:0] product_y;
  logic signed [20:0] position_x;
  logic signed [20:0] position_y;
  logic [35:0]        position_intensity;

  assign product_x = {{8{partial_low_x[24]}}, partial_low_x} + {partial_high_x, 8'b0};
  assign product_y = {{8{partial_low_y[24]}}, partial_low_y} + {partial_high_y, 8'b0};

  buc_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      position_valid <= 1'b0;
    end else begin
      position_valid <= partial_valid;
    end
  end

  always_ff @(posedge position_clk) begin
    position_x         <= product_x[32:12];
    position_y         <= product_y[32:12];
    position_intensity <= partial_intensity;
  end

  // --------------------------------------------------------------------------
  // Clamp to cells 0 to 30, index and fraction
  // --------------------------------------------------------------------------
  // Positions from 31 x 1024 up clamp to cell 30 with fraction 1023, so the
  // far corner never passes knot 31.
  logic       below_x;
  logic       below_y;
  logic       beyond_x;
  logic       beyond_y;
  logic [9:0] fraction_x;
  logic [9:0] fraction_y;

  assign below_x  = position_x[20];
  assign below_y  = position_y[20];
  assign beyond_x = (|position_x[19:15]) | (&position_x[14:10]);
  assign beyond_y = (|position_y[19:15]) | (&position_y[14:10]);

  always_comb begin
    if (below_x) begin
      read_column = 5'd0;
      fraction_x  = 10'd0;
    end else if (beyond_x) begin
      read_column = 5'd30;
      fraction_x  = 10'd1023;
    end else begin
      read_column = position_x[14:10];
      fraction_x  = position_x[9:0];
    end
  end

  always_comb begin
    if (below_y) begin
      read_row   = 5'd0;
      fraction_y = 10'd0;
    end else if (beyond_y) begin
      read_row   = 5'd30;
      fraction_y = 10'd1023;
    end else begin
      read_row   = position_y[14:10];
      fraction_y = position_y[9:0];
    end
  end

  assign read_valid = position_valid;

  // --------------------------------------------------------------------------
  // Cell register, loaded at the edge that reads the banks
  // --------------------------------------------------------------------------
  logic cell_clk;

  buc_clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (position_valid),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= position_valid;
    end
  end

  always_ff @(posedge cell_clk) begin
    cell_fraction_x <= fraction_x;
    cell_fraction_y <= fraction_y;
    cell_parity     <= {read_row[0], read_column[0]};
    cell_intensity  <= position_intensity;
  end

endmodule
