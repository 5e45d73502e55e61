// ----------------------------------------------------------------------------
// buc_ring_snapshot.sv : ring-side shadow of the core status
// ----------------------------------------------------------------------------
module buc_ring_snapshot #(
  parameter int WIDTH = 187
) (
  input  logic             ring_clk,
  input  logic             rst_n,
  input  logic             core_in_reset,
  output logic             snapshot_request,
  input  logic             snapshot_acknowledge,
  input  logic [WIDTH-1:0] snapshot_data,
  output logic [WIDTH-1:0] shadow,
  output logic             shadow_valid
);

  // --------------------------------------------------------------------------
  // Acknowledge synchronizer
  // --------------------------------------------------------------------------
  logic acknowledge_seen;

  buc_synchronizer u_acknowledge_synchronizer (
    .clk      (ring_clk),
    .data_in  (snapshot_acknowledge),
    .data_out (acknowledge_seen)
  );

  // --------------------------------------------------------------------------
  // Continuous refresh
  // --------------------------------------------------------------------------
  // A new request follows each released acknowledge, so the shadow is
  // refreshed about every six ring cycles.
  logic load;

  assign load = snapshot_request & acknowledge_seen & ~core_in_reset;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= ~acknowledge_seen & ~core_in_reset;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (load) begin
      shadow <= snapshot_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      shadow_valid <= 1'b0;
    end else if (core_in_reset) begin
      shadow_valid <= 1'b0;
    end else if (load) begin
      shadow_valid <= 1'b1;
    end
  end

endmodule
