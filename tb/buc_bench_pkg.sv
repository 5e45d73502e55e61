// ----------------------------------------------------------------------------
// buc_bench_pkg.sv : flags shared by the testbench and bound checkers
// ----------------------------------------------------------------------------
package buc_bench_pkg;

  // Set by the testbench once it has applied the core reset
  bit lane_reset_seen = 1'b0;

  // Failures counted by the bound checkers
  int credit_errors = 0;

endpackage
