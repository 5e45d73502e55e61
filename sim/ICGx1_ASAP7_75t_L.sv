// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.sv : latch model of the kit clock gate cell
// ----------------------------------------------------------------------------
// Written from the cell's Liberty statetable because the kit's Verilog has no
// model of the LVT cell. The latch is open while CLK is low.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
