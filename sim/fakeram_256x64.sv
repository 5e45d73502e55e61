// ----------------------------------------------------------------------------
// fakeram_256x64.sv : simulation model of the 256 x 64 SRAM macro
// ----------------------------------------------------------------------------
// A write stores the new word. The kit's own model ORs it into the old one,
// so this model replaces it in every simulation of the project.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  localparam logic [7:0]  DEFECT_WORD = 8'h5a;
  localparam logic [63:0] DEFECT_BIT  = 64'h0000_0000_0002_0000;

  logic [63:0] memory [256];
  logic [63:0] stuck = '0;
  string       defect;
  string       path;
  int          dot;

  // Defect for the BIST failure runs
  // +sram_defect=L.B holds bit 17 of word 0x5a at one in bank B of lane L. The
  // instance path is matched as text, because a netlist escapes these names.
  function automatic bit path_has(string name, string part);
    for (int i = 0; i + part.len() <= name.len(); i++) begin
      if (name.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    if ($value$plusargs("sram_defect=%s", defect)) begin
      dot = -1;
      for (int i = 0; i < defect.len(); i++) begin
        if (defect[i] == ".") begin
          dot = i;
        end
      end
      path = $sformatf("%m");
      if (dot > 0 && path_has(path, $sformatf("g_lane[%0s]", defect.substr(0, dot - 1))) &&
          path_has(path, $sformatf("g_bank[%0s]", defect.substr(dot + 1, defect.len() - 1)))) begin
        stuck = DEFECT_BIT;
        $display("note: %s has bit 17 of word 0x%02h stuck at one", path, DEFECT_WORD);
      end
    end
  end

  // Read before write, output held while disabled
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= (addr_in == DEFECT_WORD) ? (wd_in | stuck) : wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
