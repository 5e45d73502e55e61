// ----------------------------------------------------------------------------
// buc_lane_gain.sv : gain chain, rounding and saturation
// ----------------------------------------------------------------------------
module buc_lane_gain (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             field_valid,
  input  logic [5:0][11:0] field_value,
  input  logic [35:0]      field_intensity,
  output logic             drive_valid,
  output logic [11:0]      drive_red,
  output logic [11:0]      drive_green,
  output logic [11:0]      drive_blue
);

  localparam int DWELL    = 0;
  localparam int VELOCITY = 1;
  localparam int DENSITY  = 2;
  localparam int RED      = 3;
  localparam int COLORS   = 3;

  // --------------------------------------------------------------------------
  // Dwell times velocity
  // --------------------------------------------------------------------------
  logic                    dwell_clk;
  logic                    dwell_valid;
  logic [23:0]             dwell_sum;
  logic [12:0]             dwell_gain;
  logic [11:0]             dwell_density;
  logic [COLORS-1:0][11:0] dwell_color;
  logic [35:0]             dwell_intensity;

  assign dwell_sum = field_value[DWELL] * field_value[VELOCITY] + 24'd1024;

  buc_clock_gate u_dwell_gate (
    .clk         (clk),
    .enable      (field_valid),
    .test_enable (scan_en),
    .gated_clk   (dwell_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      dwell_valid <= 1'b0;
    end else begin
      dwell_valid <= field_valid;
    end
  end

  always_ff @(posedge dwell_clk) begin
    dwell_gain      <= dwell_sum[23:11];
    dwell_density   <= field_value[DENSITY];
    dwell_color     <= field_value[RED +: COLORS];
    dwell_intensity <= field_intensity;
  end

  // --------------------------------------------------------------------------
  // Times density
  // --------------------------------------------------------------------------
  logic                    density_clk;
  logic                    density_valid;
  logic [24:0]             density_sum;
  logic [13:0]             density_gain;
  logic [COLORS-1:0][11:0] density_color;
  logic [35:0]             density_intensity;

  assign density_sum = dwell_gain * dwell_density + 25'd1024;

  buc_clock_gate u_density_gate (
    .clk         (clk),
    .enable      (dwell_valid),
    .test_enable (scan_en),
    .gated_clk   (density_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      density_valid <= 1'b0;
    end else begin
      density_valid <= dwell_valid;
    end
  end

  always_ff @(posedge density_clk) begin
    density_gain      <= density_sum[24:11];
    density_color     <= dwell_color;
    density_intensity <= dwell_intensity;
  end

  // --------------------------------------------------------------------------
  // Times color gain
  // --------------------------------------------------------------------------
  logic                    color_clk;
  logic                    color_valid;
  logic [COLORS-1:0][25:0] color_sum;
  logic [COLORS-1:0][14:0] color_gain;
  logic [35:0]             color_intensity;

  for (genvar color = 0; color < COLORS; color++) begin : g_color_sum
    assign color_sum[color] = density_gain * density_color[color] + 26'd1024;
  end

  buc_clock_gate u_color_gate (
    .clk         (clk),
    .enable      (density_valid),
    .test_enable (scan_en),
    .gated_clk   (color_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      color_valid <= 1'b0;
    end else begin
      color_valid <= density_valid;
    end
  end

  always_ff @(posedge color_clk) begin
    for (int color = 0; color < COLORS; color++) begin
      color_gain[color] <= color_sum[color][25:11];
    end
    color_intensity <= density_intensity;
  end

  // --------------------------------------------------------------------------
  // Times intensity
  // --------------------------------------------------------------------------
  // Bits below 10 of the product cannot change the rounded result, so only
  // bits [26:10] are kept.
  logic                    product_clk;
  logic                    product_valid;
  logic [COLORS-1:0][26:0] product_full;
  logic [COLORS-1:0][16:0] product;

  for (genvar color = 0; color < COLORS; color++) begin : g_product
    assign product_full[color] = color_gain[color] * color_intensity[12 * color +: 12];
  end

  buc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (color_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= color_valid;
    end
  end

  always_ff @(posedge product_clk) begin
    for (int color = 0; color < COLORS; color++) begin
      product[color] <= product_full[color][26:10];
    end
  end

  // --------------------------------------------------------------------------
  // Round, saturate and drive
  // --------------------------------------------------------------------------
  // The output register also loads in the cycle after a code and during reset,
  // so the drive code is zero whenever drive_valid is low.
  logic                    drive_clk;
  logic [COLORS-1:0][16:0] rounded;
  logic [COLORS-1:0][11:0] drive_next;

  for (genvar color = 0; color < COLORS; color++) begin : g_round
    assign rounded[color]    = product[color] + 17'd1;
    assign drive_next[color] = (|rounded[color][16:13]) ? 12'd4095 : rounded[color][12:1];
  end

  buc_clock_gate u_drive_gate (
    .clk         (clk),
    .enable      (product_valid | drive_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (drive_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      drive_valid <= 1'b0;
    end else begin
      drive_valid <= product_valid;
    end
  end

  always_ff @(posedge drive_clk) begin
    if (product_valid & ~reset) begin
      drive_red   <= drive_next[0];
      drive_green <= drive_next[1];
      drive_blue  <= drive_next[2];
    end else begin
      drive_red   <= 12'd0;
      drive_green <= 12'd0;
      drive_blue  <= 12'd0;
    end
  end

endmodule
