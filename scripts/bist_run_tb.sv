// ----------------------------------------------------------------------------
// bist_run_tb.sv : memory BIST run to completion on the top
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module bist_run_tb;

  // A derivative's lane count comes from its design file's macro.
`ifdef BUC_LANES
  localparam int  LANES        = `BUC_LANES;
`else
  localparam int  LANES        = 8;
`endif
  localparam real RESET_NS     = 100.0;
  localparam int  SETTLE       = 200;
  // Specification limit from mbist_en rising to mbist_done
  localparam int  DONE_LIMIT   = 2700;
  localparam int  HOLD_CYCLES  = 64;
  localparam int  EXIT_CYCLES  = 40;
  localparam int  RING_WAIT    = 40;
  localparam logic [9:0] ADDRESS_MBIST = 10'h009;

  // --------------------------------------------------------------------------
  // Design under test, functional inputs idle
  // --------------------------------------------------------------------------
  logic                 clk           = 1'b0;
  logic                 ring_clk      = 1'b0;
  logic                 rst_n         = 1'b0;
  logic                 ring_rst_n    = 1'b0;
  logic [LANES-1:0]     pulse_valid   = '0;
  logic [LANES-1:0]     pulse_ready;
  logic [16*LANES-1:0]  pulse_x       = '0;
  logic [16*LANES-1:0]  pulse_y       = '0;
  logic [12*LANES-1:0]  pulse_red     = '0;
  logic [12*LANES-1:0]  pulse_green   = '0;
  logic [12*LANES-1:0]  pulse_blue    = '0;
  logic [LANES-1:0]     drive_valid;
  logic [LANES-1:0]     drive_ready   = '1;
  logic [12*LANES-1:0]  drive_red;
  logic [12*LANES-1:0]  drive_green;
  logic [12*LANES-1:0]  drive_blue;
  logic [63:0]          grid_tdata    = '0;
  logic                 grid_tvalid   = 1'b0;
  logic                 grid_tuser    = 1'b0;
  logic                 grid_tlast    = 1'b0;
  logic                 grid_tready;
  logic                 ring_in_valid = 1'b0;
  logic                 ring_in_start = 1'b0;
  logic [15:0]          ring_in_data  = '0;
  logic                 ring_out_valid;
  logic                 ring_out_start;
  logic [15:0]          ring_out_data;
  logic                 test_mode     = 1'b0;
  logic                 scan_en       = 1'b0;
  logic [4:0]           scan_in       = '0;
  logic [4:0]           scan_out;
  logic                 mbist_en      = 1'b0;
  logic                 mbist_done;
  logic                 mbist_fail;

  buc dut (.*);

  always #0.5 clk = ~clk;

  // Offset keeps the ring edges away from the core edges
  initial begin
    #0.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // BIST sequence
  // --------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("FAIL  %0.1f ns: %s", $realtime, message);
  endtask

  // --------------------------------------------------------------------------
  // Ring read
  // --------------------------------------------------------------------------
  // A read frame is three words: {write, done, hops, address} and two data
  // words. The station answers with done set and the register in the data.
  task automatic ring_read(logic [9:0] address, output logic [31:0] value);
    logic [15:0] words [3];
    int          taken;
    int          waited;

    @(negedge ring_clk);
    for (int word = 0; word < 3; word++) begin
      ring_in_valid = 1'b1;
      ring_in_start = (word == 0);
      ring_in_data  = (word == 0) ? {6'b000000, address} : 16'h0000;
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data  = '0;

    taken  = 0;
    waited = 0;
    while (taken < 3 && waited < RING_WAIT) begin
      @(posedge ring_clk);
      #0.1;
      waited++;
      if (ring_out_valid === 1'b1 && (ring_out_start === 1'b1 || taken > 0)) begin
        words[taken] = ring_out_data;
        taken++;
      end
    end
    value = {words[1], words[2]};
    if (taken < 3) begin
      fail($sformatf("ring read of %03h: %0d of 3 words came back", address, taken));
      value = 'x;
    end else if (words[0] !== {2'b01, 4'h0, address}) begin
      fail($sformatf("ring read of %03h came back as %04h", address, words[0]));
      value = 'x;
    end
  endtask

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------
  task automatic check_register();
    logic [31:0] value;
    string       banks;

    ring_read(ADDRESS_MBIST, value);
    if ($isunknown(value)) begin
      fail($sformatf("MBIST register %08h unknown", value));
    end else if (value != '0) begin
      banks = "";
      for (int bit_index = 0; bit_index < 4 * LANES; bit_index++) begin
        if (value[bit_index]) begin
          banks = {banks, $sformatf(" lane %0d bank %0d", bit_index / 4, bit_index % 4)};
        end
      end
      fail($sformatf("MBIST register %08h, failed:%s", value, banks));
    end else begin
      $display("PASS  MBIST register %08h", value);
    end
  endtask

  initial begin
    int  cycles;
    int  fail_cycles;
    int  first_fail;

    // Reset and idle
    #(RESET_NS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (SETTLE) @(posedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      fail($sformatf("before BIST mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
    end

    // Enable held until done
    @(negedge clk);
    mbist_en    = 1'b1;
    cycles      = 0;
    fail_cycles = 0;
    first_fail  = -1;
    while (mbist_done !== 1'b1 && cycles < 2 * DONE_LIMIT) begin
      @(posedge clk);
      #0.25;
      cycles++;
      if ($isunknown(mbist_done) || $isunknown(mbist_fail)) begin
        fail($sformatf("mbist_done %b, mbist_fail %b unknown", mbist_done, mbist_fail));
        break;
      end
      if (mbist_fail) begin
        fail_cycles++;
        if (first_fail < 0) begin
          first_fail = cycles;
        end
      end
    end

    if (mbist_done !== 1'b1) begin
      fail($sformatf("mbist_done not risen %0d cycles after mbist_en", cycles));
    end else if (cycles > DONE_LIMIT) begin
      fail($sformatf("mbist_done rose %0d cycles after mbist_en, limit %0d", cycles, DONE_LIMIT));
    end else begin
      $display("PASS  mbist_done rose %0d cycles after mbist_en (limit %0d)", cycles, DONE_LIMIT);
    end

    // Result held while the enable stays high
    repeat (HOLD_CYCLES) begin
      @(posedge clk);
      #0.25;
      if (mbist_done !== 1'b1) begin
        fail("mbist_done fell while mbist_en was high");
        break;
      end
      if (mbist_fail !== 1'b0) begin
        fail_cycles++;
        if (first_fail < 0) begin
          first_fail = cycles;
        end
      end
    end

    if (first_fail >= 0) begin
      fail($sformatf("mbist_fail high in %0d cycles, first %0d cycles after mbist_en", fail_cycles, first_fail));
    end else begin
      $display("PASS  mbist_fail low through the run");
    end

    // Fail bits over the ring, read while the result is held
    repeat (RING_WAIT) @(posedge ring_clk);
    check_register();

    // Exit
    @(negedge clk);
    mbist_en = 1'b0;
    repeat (EXIT_CYCLES) @(posedge clk);
    #0.25;
    if (mbist_done !== 1'b0) begin
      fail("mbist_done still high after mbist_en fell");
    end

    if (errors != 0) begin
      $error("BIST: %0d errors", errors);
    end else begin
      $display("BIST: passed");
    end
    $finish;
  end

endmodule
