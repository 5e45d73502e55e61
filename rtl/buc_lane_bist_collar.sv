// ----------------------------------------------------------------------------
// buc_lane_bist_collar.sv : BIST pin mux and compare for one bank
// ----------------------------------------------------------------------------
module buc_lane_bist_collar (
  input  logic        clk,
  input  logic        reset,
  input  logic        bist_active,
  input  logic        bist_start,
  input  logic        command_valid,
  input  logic        command_write,
  input  logic        command_data,
  input  logic [7:0]  command_address,
  input  logic        function_enable,
  input  logic        function_write,
  input  logic [7:0]  function_address,
  input  logic [63:0] function_data,
  input  logic [63:0] read_data,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic [63:0] sram_data,
  output logic        fail
);

  // --------------------------------------------------------------------------
  // Bank pins
  // --------------------------------------------------------------------------
  always_comb begin
    if (bist_active) begin
      sram_enable  = command_valid;
      sram_write   = command_write;
      sram_address = command_address;
      sram_data    = {64{command_data}};
    end else begin
      sram_enable  = function_enable;
      sram_write   = function_write;
      sram_address = function_address;
      sram_data    = function_data;
    end
  end

  // --------------------------------------------------------------------------
  // Expected word, one cycle behind the read
  // --------------------------------------------------------------------------
  logic compare_valid;
  logic expected_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= bist_active & command_valid & ~command_write;
    end
  end

  always_ff @(posedge clk) begin
    expected_data <= command_data;
  end

  // --------------------------------------------------------------------------
  // Sticky fail bit
  // --------------------------------------------------------------------------
  logic mismatch;

  assign mismatch = |(read_data ^ {64{expected_data}});

  always_ff @(posedge clk) begin
    if (reset) begin
      fail <= 1'b0;
    end else if (bist_start) begin
      fail <= 1'b0;
    end else if (compare_valid & mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
