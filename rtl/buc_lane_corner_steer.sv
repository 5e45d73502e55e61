// ----------------------------------------------------------------------------
// buc_lane_corner_steer.sv : bank outputs into corner order, parity check
// ----------------------------------------------------------------------------
module buc_lane_corner_steer (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             cell_valid,
  input  logic [9:0]       cell_fraction_x,
  input  logic [9:0]       cell_fraction_y,
  input  logic [1:0]       cell_parity,
  input  logic [35:0]      cell_intensity,
  input  logic [3:0][63:0] bank_data,
  input  logic             clear_parity,
  output logic             corner_valid,
  output logic [3:0][63:0] corner_knot,
  output logic [9:0]       corner_fraction_x,
  output logic [9:0]       corner_fraction_y,
  output logic [35:0]      corner_intensity,
  output logic             parity_error
);

  // --------------------------------------------------------------------------
  // Steer and register
  // --------------------------------------------------------------------------
  // Corner {row, column} comes from bank {row, column} xor the cell parity.
  // The banks are read at the edge that loaded cell_valid, so the outputs are
  // used only while it is high.
  logic             corner_clk;
  logic [3:0][63:0] steered_knot;

  for (genvar corner = 0; corner < 4; corner++) begin : g_steer
    assign steered_knot[corner] = bank_data[2'(corner) ^ cell_parity];
  end

  buc_clock_gate u_corner_gate (
    .clk         (clk),
    .enable      (cell_valid),
    .test_enable (scan_en),
    .gated_clk   (corner_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      corner_valid <= 1'b0;
    end else begin
      corner_valid <= cell_valid;
    end
  end

  always_ff @(posedge corner_clk) begin
    corner_knot       <= steered_knot;
    corner_fraction_x <= cell_fraction_x;
    corner_fraction_y <= cell_fraction_y;
    corner_intensity  <= cell_intensity;
  end

  // --------------------------------------------------------------------------
  // Odd parity over four 16-bit groups of each corner
  // --------------------------------------------------------------------------
  logic [3:0][3:0] group_even;
  logic            parity_fault;

  for (genvar corner = 0; corner < 4; corner++) begin : g_corner
    for (genvar group = 0; group < 4; group++) begin : g_group
      assign group_even[corner][group] = ~^{corner_knot[corner][60 + group], corner_knot[corner][15 * group +: 15]};
    end
  end

  assign parity_fault = corner_valid & (|group_even);

  // A fault in the cycle of a clear still sets the flag
  always_ff @(posedge clk) begin
    if (reset) begin
      parity_error <= 1'b0;
    end else if (parity_fault) begin
      parity_error <= 1'b1;
    end else if (clear_parity) begin
      parity_error <= 1'b0;
    end
  end

endmodule
