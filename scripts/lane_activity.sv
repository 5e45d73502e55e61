// ----------------------------------------------------------------------------
// lane_activity.sv : workload dump from the steady window on
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module lane_activity_dump;
  string file;
  real   start_ns;

  initial begin
    if ($value$plusargs("activity=%s", file) && $value$plusargs("activity_from_ns=%f", start_ns)) begin
      #(start_ns);
      $dumpfile(file);
      $dumpvars(0, buc_tb.dut);
    end
  end
endmodule

bind buc_tb lane_activity_dump u_lane_activity_dump ();
