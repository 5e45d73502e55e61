// ----------------------------------------------------------------------------
// fakeram_256x64_stuck_bit.sv : SRAM model with one bit stuck at one
// ----------------------------------------------------------------------------
// Bit 17 of word 0x5a reads 1 whatever was written, in every bank that uses
// this model. It stands in for sim/fakeram_256x64.sv in the BIST failure run.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam logic [7:0]  STUCK_WORD = 8'h5a;
  localparam logic [63:0] STUCK_MASK = 64'h0000_0000_0002_0000;

  logic [63:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= (addr_in == STUCK_WORD) ? (wd_in | STUCK_MASK) : wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
