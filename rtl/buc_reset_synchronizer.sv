// ----------------------------------------------------------------------------
// buc_reset_synchronizer.sv : reset pin synchronizer with scan bypass
// ----------------------------------------------------------------------------
module buc_reset_synchronizer (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n
);

  logic synchronized_n;

  buc_synchronizer u_synchronizer (
    .clk      (clk),
    .data_in  (reset_pin_n),
    .data_out (synchronized_n)
  );

  // Scan must control the resets directly
  assign reset_n = test_mode ? reset_pin_n : synchronized_n;

endmodule
