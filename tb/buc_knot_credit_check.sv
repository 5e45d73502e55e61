// ----------------------------------------------------------------------------
// buc_knot_credit_check.sv : knot buffer credit rule, bound into each lane
// ----------------------------------------------------------------------------
module buc_knot_credit_check (
  input logic       clk,
  input logic       input_valid,
  input logic       buffer_full,
  input logic [2:0] write_pointer,
  input logic [2:0] read_pointer
);

  logic [2:0] occupancy;

  assign occupancy = write_pointer - read_pointer;

  // Judged only once the testbench has applied the lane's reset, because the
  // pointers start from any state before it.
  always @(posedge clk) begin
    if (buc_bench_pkg::lane_reset_seen) begin
      no_push_when_full : assert (!(input_valid && buffer_full)) else begin
        buc_bench_pkg::credit_errors++;
        $error("knot buffer overflow in %m: a knot arrived with four waiting");
      end
      within_credit : assert (occupancy <= 3'd4) else begin
        buc_bench_pkg::credit_errors++;
        $error("knot buffer overflow in %m: %0d knots held, the credit limit is four", occupancy);
      end
    end
  end

endmodule

// A lane netlist has no knot store module, and the bind then binds nothing.
bind buc_lane_knot_store buc_knot_credit_check u_credit_check (
  .clk           (clk),
  .input_valid   (input_valid),
  .buffer_full   (buffer_full),
  .write_pointer (write_pointer),
  .read_pointer  (read_pointer)
);
