// ----------------------------------------------------------------------------
// buc_lane_interpolate.sv : bilinear interpolation of the six knot fields
// ----------------------------------------------------------------------------
module buc_lane_interpolate (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             corner_valid,
  input  logic [3:0][59:0] corner_field,
  input  logic [9:0]       corner_fraction_x,
  input  logic [9:0]       corner_fraction_y,
  input  logic [35:0]      corner_intensity,
  output logic             field_valid,
  output logic [5:0][11:0] field_value,
  output logic [35:0]      field_intensity
);

  localparam int FIELDS = 6;

  // --------------------------------------------------------------------------
  // Differences along x
  // --------------------------------------------------------------------------
  logic               slope_clk;
  logic               slope_valid;
  logic [9:0]         top_base [FIELDS];
  logic [9:0]         bottom_base [FIELDS];
  logic signed [10:0] top_slope [FIELDS];
  logic signed [10:0] bottom_slope [FIELDS];
  logic [9:0]         slope_fraction_x;
  logic [9:0]         slope_fraction_y;
  logic [35:0]        slope_intensity;

  buc_clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (corner_valid),
    .test_enable (scan_en),
    .gated_clk   (slope_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      slope_valid <= 1'b0;
    end else begin
      slope_valid <= corner_valid;
    end
  end

  always_ff @(posedge slope_clk) begin
    for (int field = 0; field < FIELDS; field++) begin
      top_base[field]     <= corner_field[0][10 * field +: 10];
      bottom_base[field]  <= corner_field[2][10 * field +: 10];
      top_slope[field]    <= $signed({1'b0, corner_field[1][10 * field +: 10]}) - $signed({1'b0, corner_field[0][10 * field +: 10]});
      bottom_slope[field] <= $signed({1'b0, corner_field[3][10 * field +: 10]}) - $signed({1'b0, corner_field[2][10 * field +: 10]});
    end
    slope_fraction_x <= corner_fraction_x;
    slope_fraction_y <= corner_fraction_y;
    slope_intensity  <= corner_intensity;
  end

  // --------------------------------------------------------------------------
  // Multiply-add along x
  // --------------------------------------------------------------------------
  // Each sum is a convex combination below 2^20, so bits [19:8] hold the
  // rounded U1.11 value.
  logic               row_clk;
  logic               row_valid;
  logic signed [21:0] top_sum [FIELDS];
  logic signed [21:0] bottom_sum [FIELDS];
  logic [11:0]        top_value [FIELDS];
  logic [11:0]        bottom_value [FIELDS];
  logic [9:0]         row_fraction_y;
  logic [35:0]        row_intensity;

  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      top_sum[field]    = $signed({2'b0, top_base[field], 10'b0}) + top_slope[field] * $signed({1'b0, slope_fraction_x}) + 22'sd128;
      bottom_sum[field] = $signed({2'b0, bottom_base[field], 10'b0}) + bottom_slope[field] * $signed({1'b0, slope_fraction_x}) + 22'sd128;
    end
  end

  buc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (slope_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= slope_valid;
    end
  end

  always_ff @(posedge row_clk) begin
    for (int field = 0; field < FIELDS; field++) begin
      top_value[field]    <= top_sum[field][19:8];
      bottom_value[field] <= bottom_sum[field][19:8];
    end
    row_fraction_y <= slope_fraction_y;
    row_intensity  <= slope_intensity;
  end

  // --------------------------------------------------------------------------
  // Difference along y
  // --------------------------------------------------------------------------
  logic               column_clk;
  logic               column_valid;
  logic [11:0]        column_base [FIELDS];
  logic signed [12:0] column_slope [FIELDS];
  logic [9:0]         column_fraction_y;
  logic [35:0]        column_intensity;

  buc_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= row_valid;
    end
  end

  always_ff @(posedge column_clk) begin
    for (int field = 0; field < FIELDS; field++) begin
      column_base[field]  <= top_value[field];
      column_slope[field] <= $signed({1'b0, bottom_value[field]}) - $signed({1'b0, top_value[field]});
    end
    column_fraction_y <= row_fraction_y;
    column_intensity  <= row_intensity;
  end

  // --------------------------------------------------------------------------
  // Multiply-add along y
  // --------------------------------------------------------------------------
  // Each sum is below 2^22, so bits [21:10] hold the rounded U1.11 value.
  logic               field_clk;
  logic signed [23:0] column_sum [FIELDS];

  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      column_sum[field] = $signed({2'b0, column_base[field], 10'b0}) + column_slope[field] * $signed({1'b0, column_fraction_y}) + 24'sd512;
    end
  end

  buc_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      field_valid <= 1'b0;
    end else begin
      field_valid <= column_valid;
    end
  end

  always_ff @(posedge field_clk) begin
    for (int field = 0; field < FIELDS; field++) begin
      field_value[field] <= column_sum[field][21:10];
    end
    field_intensity <= column_intensity;
  end

endmodule
