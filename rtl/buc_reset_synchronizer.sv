// ----------------------------------------------------------------------------
// buc_reset_synchronizer.sv : reset pin synchronizer
// ----------------------------------------------------------------------------
module buc_reset_synchronizer (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset_n
);

  logic synchronized_n;

  buc_synchronizer u_synchronizer (
    .clk      (clk),
    .data_in  (reset_pin_n),
    .data_out (synchronized_n)
  );

  assign reset_n = synchronized_n;

endmodule
