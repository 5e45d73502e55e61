// ----------------------------------------------------------------------------
// buc_lane_knot_store.sv : knot banks, write buffer and BIST collars
// ----------------------------------------------------------------------------
module buc_lane_knot_store (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             bist_active,
  input  logic [10:0]      mbist_command,
  input  logic             knot_valid,
  input  logic [9:0]       knot_index,
  input  logic [63:0]      knot_data,
  input  logic             read_valid,
  input  logic [4:0]       read_row,
  input  logic [4:0]       read_column,
  output logic [3:0][63:0] bank_data,
  output logic             knot_credit,
  output logic [3:0]       mbist_fail
);

  // --------------------------------------------------------------------------
  // Knot pin registers
  // --------------------------------------------------------------------------
  logic        knot_clk;
  logic        input_valid;
  logic [9:0]  input_index;
  logic [63:0] input_data;

  buc_clock_gate u_knot_gate (
    .clk         (clk),
    .enable      (knot_valid),
    .test_enable (scan_en),
    .gated_clk   (knot_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= knot_valid;
    end
  end

  always_ff @(posedge knot_clk) begin
    input_index <= knot_index;
    input_data  <= knot_data;
  end

  // --------------------------------------------------------------------------
  // Write buffer
  // --------------------------------------------------------------------------
  // The loader holds at most four knots in flight per lane, counting the one
  // in the pin register, so a push never finds the buffer full.
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic             buffer_empty;
  logic             buffer_full;
  logic             knot_write;
  logic [3:0][73:0] buffer_entry;
  logic [9:0]       head_index;
  logic [63:0]      head_data;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic        entry_clk;
    logic [73:0] entry_word;

    buc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (input_valid & (write_pointer[1:0] == entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {input_index, input_data};
    end

    assign buffer_entry[entry] = entry_word;
  end

  assign buffer_empty = write_pointer == read_pointer;
  assign buffer_full  = (write_pointer[2] != read_pointer[2]) & (write_pointer[1:0] == read_pointer[1:0]);
  assign head_index   = buffer_entry[read_pointer[1:0]][73:64];
  assign head_data    = buffer_entry[read_pointer[1:0]][63:0];

  // A knot goes to its bank only in a cycle without a pulse read
  assign knot_write = ~buffer_empty & ~read_valid & ~bist_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
    end else if (input_valid) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 3'd0;
    end else if (knot_write) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      knot_credit <= 1'b0;
    end else begin
      knot_credit <= knot_write;
    end
  end

  // --------------------------------------------------------------------------
  // BIST command register
  // --------------------------------------------------------------------------
  logic       command_valid;
  logic       command_write;
  logic       command_data;
  logic [7:0] command_address;
  logic       bist_previous;
  logic       bist_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
      bist_previous <= 1'b0;
    end else begin
      command_valid <= mbist_command[10];
      bist_previous <= bist_active;
    end
  end

  always_ff @(posedge clk) begin
    command_write   <= mbist_command[9];
    command_data    <= mbist_command[8];
    command_address <= mbist_command[7:0];
  end

  assign bist_start = bist_active & ~bist_previous;

  // --------------------------------------------------------------------------
  // Bank addresses
  // --------------------------------------------------------------------------
  // Bank {row[0], column[0]} holds word {row[4:1], column[4:1]}. A bank whose
  // parity differs from the cell's lower corner reads the next row or column.
  logic [3:0] row_word_next;
  logic [3:0] column_word_next;
  logic [1:0] write_bank;
  logic [7:0] write_word;

  assign row_word_next    = read_row[4:1] + {3'b0, read_row[0]};
  assign column_word_next = read_column[4:1] + {3'b0, read_column[0]};
  assign write_bank       = {head_index[5], head_index[0]};
  assign write_word       = {head_index[9:6], head_index[4:1]};

  // --------------------------------------------------------------------------
  // Banks and collars
  // --------------------------------------------------------------------------
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam int ROW_PARITY    = bank / 2;
    localparam int COLUMN_PARITY = bank % 2;

    logic [3:0]  row_word;
    logic [3:0]  column_word;
    logic        function_enable;
    logic        function_write;
    logic [7:0]  function_address;
    logic        sram_enable;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic [63:0] sram_data;

    assign row_word         = (ROW_PARITY == 1) ? read_row[4:1] : row_word_next;
    assign column_word      = (COLUMN_PARITY == 1) ? read_column[4:1] : column_word_next;
    assign function_write   = knot_write & (write_bank == bank);
    assign function_enable  = read_valid | function_write;
    assign function_address = read_valid ? {row_word, column_word} : write_word;

    buc_lane_bist_collar u_collar (
      .clk              (clk),
      .reset            (reset),
      .bist_active      (bist_active),
      .bist_start       (bist_start),
      .command_valid    (command_valid),
      .command_write    (command_write),
      .command_data     (command_data),
      .command_address  (command_address),
      .function_enable  (function_enable),
      .function_write   (function_write),
      .function_address (function_address),
      .function_data    (head_data),
      .read_data        (bank_data[bank]),
      .sram_enable      (sram_enable),
      .sram_write       (sram_write),
      .sram_address     (sram_address),
      .sram_data        (sram_data),
      .fail             (mbist_fail[bank])
    );

    buc_sram u_sram (
      .clk          (clk),
      .chip_enable  (sram_enable),
      .write_enable (sram_write),
      .address      (sram_address),
      .write_data   (sram_data),
      .read_data    (bank_data[bank])
    );
  end

endmodule
