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
  string       defects;
  string       entry;
  string       path;
  int          start;

  // Defects for the BIST failure runs
  // +sram_defect=L.B[,L.B...] holds bit 17 of word 0x5a at one in bank B of
  // lane L. The instance path is matched as text, because a netlist escapes
  // these names.
  function automatic bit path_has(string name, string part);
    for (int i = 0; i + part.len() <= name.len(); i++) begin
      if (name.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit names_bank(string name, string text);
    int separator;
    separator = -1;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ".") begin
        separator = i;
      end
    end
    if (separator <= 0 || separator == text.len() - 1) begin
      return 1'b0;
    end
    return path_has(name, $sformatf("g_lane[%0s]", text.substr(0, separator - 1))) &&
           path_has(name, $sformatf("g_bank[%0s]", text.substr(separator + 1, text.len() - 1)));
  endfunction

  initial begin
    if ($value$plusargs("sram_defect=%s", defects)) begin
      path  = $sformatf("%m");
      start = 0;
      for (int i = 0; i <= defects.len(); i++) begin
        if (i == defects.len() || defects[i] == ",") begin
          entry = (i > start) ? defects.substr(start, i - 1) : "";
          if (names_bank(path, entry)) begin
            stuck = DEFECT_BIT;
          end
          start = i + 1;
        end
      end
      if (stuck != '0) begin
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
