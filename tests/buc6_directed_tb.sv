// ----------------------------------------------------------------------------
// buc6_directed_tb.sv : lane limits of the six-lane derivative
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module buc6_directed_tb;

  import buc_model_pkg::*;

  localparam logic [31:0] IDENTITY     = 32'h4255_4306;
  localparam logic [31:0] LANE_MASK    = 32'h0000_003F;
  localparam logic [31:0] ABSENT_LANES = 32'h0000_00C0;
  localparam logic [31:0] MBIST_FAILS  = 32'h0082_0001;
  localparam string       DEFECTS      = "0.0,4.1,5.3";
  localparam real         RING_PERIOD  = 10.0;
  localparam real         WATCHDOG_NS  = 200_000.0;
  localparam int          STATUS_POLLS = 40;
  localparam int          SETTLE_RING  = 48;
  localparam int          BIST_LIMIT   = 6000;

  localparam logic [9:0] ADDRESS_ID     = 10'h000;
  localparam logic [9:0] ADDRESS_ARM    = 10'h004;
  localparam logic [9:0] ADDRESS_DISARM = 10'h005;
  localparam logic [9:0] ADDRESS_CLEAR  = 10'h006;
  localparam logic [9:0] ADDRESS_STATUS = 10'h008;
  localparam logic [9:0] ADDRESS_MBIST  = 10'h009;
  localparam logic [9:0] ADDRESS_DROPS  = 10'h010;
  localparam logic [9:0] ADDRESS_LANE   = 10'h100;

  // STATUS fields
  localparam logic [31:0] STATUS_VALID  = 32'h0000_0002;
  localparam logic [31:0] STATUS_RESET  = 32'h0000_0001;
  localparam logic [31:0] STATUS_BIST   = 32'h0000_000C;
  localparam logic [31:0] STATUS_LOADER = 32'h0000_0010;
  localparam logic [31:0] STATUS_ARMED  = 32'h0000_FF00;
  localparam logic [31:0] STATUS_FLAGS  = 32'hFFFF_0000;

  // --------------------------------------------------------------------------
  // Design under test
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

  real period = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    forever #(period / 2.0) clk = ~clk;
  end

  // Offset keeps the ring edges away from the core edges
  initial begin
    #0.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (errors > 0) begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
      $error("directed test failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the test did not end within %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Ring frames
  // --------------------------------------------------------------------------
  logic [15:0] answer_word [3];
  logic [15:0] answer_start;
  logic [15:0] answer_middle;
  int          answer_words = 0;
  int          answers = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_start === 1'b1) begin
      answer_start = ring_out_data;
      answer_words = 1;
    end else if (ring_out_valid === 1'b1 && answer_words == 1) begin
      answer_middle = ring_out_data;
      answer_words  = 2;
    end else if (ring_out_valid === 1'b1 && answer_words == 2) begin
      answer_word[0] = answer_start;
      answer_word[1] = answer_middle;
      answer_word[2] = ring_out_data;
      answer_words   = 0;
      answers++;
    end else begin
      answer_words = 0;
    end
  end

  task automatic ring_access(logic write, logic [9:0] address, logic [31:0] data, output logic [31:0] value);
    frame_t frame;
    frame_t answer;
    int     answered;
    int     waited;
    frame.write   = write;
    frame.done    = 1'b0;
    frame.hops    = 4'd0;
    frame.address = address;
    frame.data    = data;
    answered      = answers;
    for (int word = 0; word < 3; word++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_start = (word == 0);
      ring_in_data  = frame_word(frame, word);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_start = 1'b0;
    ring_in_data  = '0;

    waited = 0;
    while (answers == answered && waited < 20) begin
      @(negedge ring_clk);
      waited++;
    end
    value = 'x;
    if (answers == answered) begin
      fail($sformatf("ring frame to %03h never came back", address));
      return;
    end
    answer = frame_from_words(answer_word[0], answer_word[1], answer_word[2]);
    if (answer.done !== 1'b1 || answer.address !== address || answer.write !== write)
      fail($sformatf("ring frame to %03h came back unserved, first word %04h", address, answer_word[0]));
    value = answer.data;
  endtask

  task automatic ring_write(logic [9:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1'b1, address, data, ignored);
  endtask

  task automatic ring_read(logic [9:0] address, output logic [31:0] value);
    ring_access(1'b0, address, '0, value);
  endtask

  task automatic expect_read(logic [9:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: %03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // The shadow trails the core, so a change is polled for
  task automatic wait_status(logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      ring_read(ADDRESS_STATUS, value);
      if ((value & mask) === (expected & mask))
        return;
    end
    fail($sformatf("%s: STATUS %08h, expected %08h in mask %08h", what, value, expected & mask, mask));
  endtask

  // A command that must change nothing is given time to reach the core and the shadow first
  task automatic hold_status(logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    repeat (SETTLE_RING) @(negedge ring_clk);
    ring_read(ADDRESS_STATUS, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS %08h, expected %08h in mask %08h", what, value, expected & mask, mask));
  endtask

  task automatic expect_ready(logic [LANES-1:0] expected, string what);
    if (pulse_ready !== expected)
      fail($sformatf("%s: pulse_ready %02h, expected %02h", what, pulse_ready, expected));
  endtask

  // --------------------------------------------------------------------------
  // Grid stream
  // --------------------------------------------------------------------------
  // Each lane gets its own red gain, so a knot that reaches the wrong lane
  // changes that lane's drive code.
  function automatic logic [63:0] lane_knot(int lane);
    return make_knot({10'd512, 10'd512, 10'(448 + 16 * lane), 10'd512, 10'd512, 10'd512});
  endfunction

  task automatic send_beat(logic [63:0] data, logic user, logic last, output bit taken_beat);
    int waited;
    grid_tdata  = data;
    grid_tuser  = user;
    grid_tlast  = last;
    grid_tvalid = 1'b1;
    waited      = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (grid_tready !== 1'b1 && waited < 1000);
    taken_beat = (grid_tready === 1'b1);
    @(negedge clk);
    grid_tvalid = 1'b0;
  endtask

  // Knots from index first, the lane's own knot below index good_below and zero words above it
  task automatic send_packet(int lane, int first, int count, int good_below);
    bit taken_beat;
    int knot_lane;
    knot_lane = (lane < LANES) ? lane : 0;
    @(negedge clk);
    send_beat(make_header(lane, first, count), 1'b1, 1'b0, taken_beat);
    for (int beat = 0; beat < count && taken_beat; beat++)
      send_beat((first + beat < good_below) ? lane_knot(knot_lane) : 64'h0, 1'b0, beat == count - 1, taken_beat);
    if (!taken_beat)
      fail($sformatf("grid_tready stayed low for 1000 cycles in a packet for lane %0d", lane));
    grid_tdata = '0;
    grid_tlast = 1'b0;
    grid_tuser = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Pulses and drive codes
  // --------------------------------------------------------------------------
  longint cycle = 0;
  longint taken [LANES];
  bit     in_flight [LANES];
  drive_t due_code [LANES];

  always @(posedge clk) begin : core_edge
    drive_t observed;
    cycle = cycle + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      observed = {drive_red[12 * lane +: 12], drive_green[12 * lane +: 12], drive_blue[12 * lane +: 12]};
      if (rst_n !== 1'b1) begin
        continue;
      end else if (drive_valid[lane] === 1'b1) begin
        if (!in_flight[lane])
          fail($sformatf("lane %0d: drive_valid without a pulse", lane));
        else if (cycle - taken[lane] != longint'(LATENCY))
          fail($sformatf("lane %0d: drive code %0d cycles after its pulse, not %0d", lane, cycle - taken[lane],
                         LATENCY));
        else if (observed !== due_code[lane])
          fail($sformatf("lane %0d: drive code %09h, expected %09h", lane, observed, due_code[lane]));
        in_flight[lane] = 1'b0;
      end else if (drive_valid[lane] !== 1'b0) begin
        fail($sformatf("drive_valid[%0d] unknown", lane));
      end
      if (pulse_valid[lane] && pulse_ready[lane] === 1'b1) begin
        taken[lane]     = cycle;
        in_flight[lane] = 1'b1;
      end
    end
  end

  // One pulse on every lane at (x, y), where the lanes hold their own knot,
  // or zero words if blanked
  task automatic pulse_every_lane(logic [15:0] x, logic [15:0] y, bit blanked);
    logic [11:0] red;
    logic [11:0] green;
    logic [11:0] blue;
    logic [63:0] knot;
    axis_t       x_axis;
    axis_t       y_axis;
    red    = 12'h321;
    green  = 12'h654;
    blue   = 12'h987;
    x_axis = axis_position(x, 16'h0000, 16'h0800);
    y_axis = axis_position(y, 16'h0000, 16'h0800);
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      knot                         = blanked ? 64'h0 : lane_knot(lane);
      due_code[lane]               = drive_code(knot, knot, knot, knot, x_axis.fraction, y_axis.fraction,
                                                red, green, blue);
      pulse_x[16 * lane +: 16]     = x;
      pulse_y[16 * lane +: 16]     = y;
      pulse_red[12 * lane +: 12]   = red;
      pulse_green[12 * lane +: 12] = green;
      pulse_blue[12 * lane +: 12]  = blue;
    end
    pulse_valid = '1;
    @(negedge clk);
    pulse_valid = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (!in_flight[lane] || taken[lane] != cycle)
        fail($sformatf("lane %0d did not take its pulse", lane));
    repeat (LATENCY + 8) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++)
      if (in_flight[lane]) begin
        fail($sformatf("lane %0d: no drive code for the pulse taken at %0d", lane, taken[lane]));
        in_flight[lane] = 1'b0;
      end
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------
  initial begin : main
    string defects;

    if (LANES != 6)
      fail($sformatf("built with %0d lanes, the test is for six", LANES));
    if (!$value$plusargs("sram_defect=%s", defects) || defects != DEFECTS)
      fail($sformatf("the run needs +sram_defect=%s for the MBIST bits", DEFECTS));
    for (int lane = 0; lane < LANES; lane++) begin
      taken[lane]     = 0;
      in_flight[lane] = 1'b0;
      due_code[lane]  = '0;
    end

    // Resets
    #(200.0);
    ring_rst_n = 1'b1;
    #(7.3);
    rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    wait_status(STATUS_VALID | STATUS_RESET, STATUS_VALID, "first snapshot after the resets");

    // Identity
    expect_read(ADDRESS_ID, IDENTITY, "identity");
    ring_write(ADDRESS_ID, '1);
    expect_read(ADDRESS_ID, IDENTITY, "identity after a write of ones");

    // Registers of lanes 6 and 7 are unmapped
    for (int lane = 6; lane < 8; lane++) begin
      for (int offset = 0; offset < 5; offset++)
        ring_write(ADDRESS_LANE + 10'(16 * lane + offset), '1);
      for (int offset = 0; offset < 5; offset++)
        expect_read(ADDRESS_LANE + 10'(16 * lane + offset), '0, $sformatf("register %0d of lane %0d", offset, lane));
      expect_read(ADDRESS_DROPS + 10'(lane), '0, $sformatf("DROPS of lane %0d", lane));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      ring_write(ADDRESS_LANE + 10'(16 * lane + 4), '1);
      expect_read(ADDRESS_LANE + 10'(16 * lane + 4), 32'h1, $sformatf("ENABLE of lane %0d", lane));
    end

    // Lattice of lanes 0 to 5
    for (int lane = 0; lane < LANES; lane++)
      send_packet(lane, 0, 98, 64);
    repeat (20) @(negedge clk);
    wait_status(STATUS_LOADER, '0, "loader error after good packets");

    // Header naming lane 6, then a CLEAR of lanes 6 and 7 alone
    send_packet(6, 0, 34, 0);
    wait_status(STATUS_LOADER, STATUS_LOADER, "loader error after a header naming lane 6");
    ring_write(ADDRESS_CLEAR, ABSENT_LANES);
    hold_status(STATUS_LOADER, STATUS_LOADER, "loader error after a CLEAR of lanes 6 and 7");
    ring_write(ADDRESS_CLEAR, 32'h0000_0100);
    wait_status(STATUS_LOADER, '0, "loader error after a CLEAR of bit 8");

    // Header naming lane 7
    send_packet(7, 0, 34, 0);
    wait_status(STATUS_LOADER, STATUS_LOADER, "loader error after a header naming lane 7");

    // ARM of lanes 6 and 7 alone, then of every bit
    ring_write(ADDRESS_ARM, ABSENT_LANES);
    hold_status(STATUS_ARMED, '0, "armed lanes after an ARM of lanes 6 and 7");
    expect_ready('0, "after an ARM of lanes 6 and 7");
    ring_write(ADDRESS_ARM, '1);
    wait_status(STATUS_ARMED, LANE_MASK << 8, "armed lanes after an ARM of every bit");
    expect_ready('1, "after an ARM of every bit");
    expect_read(ADDRESS_ARM, '0, "ARM");
    expect_read(ADDRESS_DISARM, '0, "DISARM");
    expect_read(ADDRESS_CLEAR, '0, "CLEAR");

    // No lane took the knots of the bad headers
    pulse_every_lane(16'h0200, 16'h0200, 1'b0);

    // Overrun, drop and parity flags of every lane
    drive_ready = '0;
    pulse_every_lane(16'h0200, 16'h1200, 1'b1);
    drive_ready = '1;
    wait_status(STATUS_FLAGS | STATUS_ARMED, (LANE_MASK << 24) | (LANE_MASK << 16) | (LANE_MASK << 8),
                "flags after blanked pulses with drive_ready low");
    for (int lane = 0; lane < 8; lane++)
      expect_read(ADDRESS_DROPS + 10'(lane), (lane < LANES) ? 32'h1 : 32'h0, $sformatf("DROPS of lane %0d", lane));

    // CLEAR of lanes 6 and 7 alone, then of every bit
    ring_write(ADDRESS_CLEAR, ABSENT_LANES);
    hold_status(STATUS_FLAGS | STATUS_ARMED | STATUS_LOADER,
                (LANE_MASK << 24) | (LANE_MASK << 16) | (LANE_MASK << 8) | STATUS_LOADER,
                "flags after a CLEAR of lanes 6 and 7");
    expect_read(ADDRESS_DROPS, 32'h1, "DROPS of lane 0 after a CLEAR of lanes 6 and 7");
    ring_write(ADDRESS_CLEAR, '1);
    wait_status(STATUS_FLAGS | STATUS_LOADER, '0, "flags after a CLEAR of every bit");
    for (int lane = 0; lane < LANES; lane++)
      expect_read(ADDRESS_DROPS + 10'(lane), '0, $sformatf("DROPS of lane %0d after a CLEAR of every bit", lane));

    // DISARM of lanes 6 and 7 alone, then of every bit
    ring_write(ADDRESS_DISARM, ABSENT_LANES);
    hold_status(STATUS_ARMED, LANE_MASK << 8, "armed lanes after a DISARM of lanes 6 and 7");
    expect_ready('1, "after a DISARM of lanes 6 and 7");
    ring_write(ADDRESS_DISARM, '1);
    wait_status(STATUS_ARMED, '0, "armed lanes after a DISARM of every bit");
    expect_ready('0, "after a DISARM of every bit");

    // MBIST with defects in lane 0 bank 0, lane 4 bank 1 and lane 5 bank 3
    mbist_en = 1'b1;
    for (int wait_cycle = 0; wait_cycle < BIST_LIMIT && mbist_done !== 1'b1; wait_cycle++)
      @(negedge clk);
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b1)
      fail($sformatf("BIST with defects: mbist_done %b, mbist_fail %b after %0d cycles", mbist_done, mbist_fail,
                     BIST_LIMIT));
    wait_status(STATUS_BIST, STATUS_BIST, "BIST done and failed");
    expect_read(ADDRESS_MBIST, MBIST_FAILS, "MBIST");
    ring_write(ADDRESS_MBIST, '1);
    ring_write(ADDRESS_STATUS, '1);
    expect_read(ADDRESS_MBIST, MBIST_FAILS, "MBIST after writes of ones");
    wait_status(STATUS_FLAGS | STATUS_ARMED | STATUS_BIST, STATUS_BIST, "STATUS after writes of ones");
    mbist_en = 1'b0;

    repeat (50) @(negedge clk);
    finish_run();
  end

endmodule
