// ----------------------------------------------------------------------------
// buc_bist_stop_tb.sv : BIST runs stopped in the drain under traffic
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module buc_bist_stop_tb;

  import buc_model_pkg::*;

`ifdef BUC_LANES
  localparam int LANES = `BUC_LANES;
`else
  localparam int LANES = 8;
`endif

  localparam int          FIRST_STOP   = 1;
  localparam int          LAST_STOP    = 12;
  localparam int          SLOTS        = 64;
  localparam int          RETIRE_WAIT  = 40;
  localparam int          TRAFFIC      = 60;
  localparam int          READY_LIMIT  = 400;
  localparam int          STATUS_POLLS = 40;
  localparam int          FAIL_LINES   = 40;
  localparam real         RING_PERIOD  = 10.0;
  localparam real         WATCHDOG_NS  = 150_000.0;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0001;
  localparam logic [31:0] STATUS_VALID = 32'h0000_0002;
  localparam logic [31:0] STATUS_BIST  = 32'h0000_0020;
  localparam logic [31:0] STATUS_ARMED = 32'h0000_FF00;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  logic                 clk           = 1'b0;
  logic                 ring_clk      = 1'b0;
  logic                 rst_n         = 1'b0;
  logic                 ring_rst_n    = 1'b0;
  logic [LANES-1:0]     pulse_valid   = '1;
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

  // --------------------------------------------------------------------------
  // Clocks and seed
  // --------------------------------------------------------------------------
  real period = 1.0;
  int  seed   = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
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
    if (errors <= FAIL_LINES)
      $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (errors > 0) begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
      $error("BIST stop test failed");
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
  // Lattice
  // --------------------------------------------------------------------------
  logic [63:0] lattice [LANES][KNOTS];

  // Fields near 1.0 keep most codes below saturation, so a wrong knot shows in the code
  function automatic logic [63:0] random_knot();
    logic [59:0] fields;
    for (int field = 0; field < 6; field++)
      fields[10 * field +: 10] = 10'($urandom_range(384, 640));
    return make_knot(fields);
  endfunction

  function automatic drive_t expected_code(int lane, logic [15:0] x, logic [15:0] y, logic [11:0] red,
                                           logic [11:0] green, logic [11:0] blue);
    axis_t       x_axis;
    axis_t       y_axis;
    logic [63:0] corner [4];
    x_axis = axis_position(x, 16'h0000, 16'h1000);
    y_axis = axis_position(y, 16'h0000, 16'h1000);
    for (int k = 0; k < 4; k++)
      corner[k] = lattice[lane][corner_knot(k, y_axis.lattice_cell, x_axis.lattice_cell)];
    return drive_code(corner[0], corner[1], corner[2], corner[3], x_axis.fraction, y_axis.fraction, red, green, blue);
  endfunction

  // --------------------------------------------------------------------------
  // Ring frames
  // --------------------------------------------------------------------------
  logic [15:0] answer_word [3];
  logic [15:0] answer_first  = '0;
  logic [15:0] answer_second = '0;
  int          answer_words  = 0;
  int          answers       = 0;

  always @(negedge ring_clk) begin : ring_answers
    if (ring_out_valid === 1'b1 && ring_out_start === 1'b1) begin
      answer_first = ring_out_data;
      answer_words = 1;
    end else if (ring_out_valid === 1'b1 && answer_words == 1) begin
      answer_second = ring_out_data;
      answer_words  = 2;
    end else if (ring_out_valid === 1'b1 && answer_words == 2) begin
      answer_word[0] = answer_first;
      answer_word[1] = answer_second;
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
    value = '0;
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

  // The shadow trails the core, so a change is polled for
  task automatic wait_status(logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      ring_access(1'b0, ADDRESS_STATUS, '0, value);
      if ((value & mask) === (expected & mask))
        return;
    end
    fail($sformatf("%s: STATUS %08h, expected %08h in mask %08h", what, value, expected & mask, mask));
  endtask

  // --------------------------------------------------------------------------
  // Grid stream
  // --------------------------------------------------------------------------
  task automatic send_beat(logic [63:0] data, logic user, logic last);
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
    if (grid_tready !== 1'b1)
      fail("grid_tready stayed low for 1000 cycles");
    @(negedge clk);
    grid_tvalid = 1'b0;
    grid_tdata  = '0;
    grid_tuser  = 1'b0;
    grid_tlast  = 1'b0;
  endtask

  // Packets of 64 knots go to the lanes in turn, so that no lane runs out of credits
  task automatic load_lattice();
    for (int lane = 0; lane < LANES; lane++)
      for (int index = 0; index < KNOTS; index++)
        lattice[lane][index] = random_knot();
    @(negedge clk);
    for (int first = 0; first < KNOTS; first += 64)
      for (int lane = 0; lane < LANES; lane++) begin
        send_beat(make_header(lane, first, 64), 1'b1, 1'b0);
        for (int beat = 0; beat < 64; beat++)
          send_beat(lattice[lane][first + beat], 1'b0, beat == 63);
      end
    repeat (40) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Pulses
  // --------------------------------------------------------------------------
  always @(negedge clk) begin : pulse_source
    for (int lane = 0; lane < LANES; lane++) begin
      pulse_x[16 * lane +: 16]     = 16'($urandom_range(0, COORD_LIMIT));
      pulse_y[16 * lane +: 16]     = 16'($urandom_range(0, COORD_LIMIT));
      pulse_red[12 * lane +: 12]   = 12'($urandom);
      pulse_green[12 * lane +: 12] = 12'($urandom);
      pulse_blue[12 * lane +: 12]  = 12'($urandom);
    end
  end

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------
  // A pulse taken at edge t stands in slot t mod SLOTS until edge t + LATENCY.
  longint cycle       = 0;
  bit     judge       = 1'b0;
  int     stop_edges  = 0;
  int     high_edges  = 0;
  longint bist_edge   = 0;
  bit     in_flight [LANES][SLOTS];
  longint taken     [LANES][SLOTS];
  drive_t due_code  [LANES][SLOTS];
  longint last_taken  [LANES];
  int     checked     = 0;
  int     wrong       = 0;
  int     missing     = 0;
  int     unexpected  = 0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      last_taken[lane] = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        in_flight[lane][slot] = 1'b0;
        taken[lane][slot]     = 0;
        due_code[lane][slot]  = '0;
      end
    end
  end

  // Edge t as b0 + k, where b0 is the first edge that saw mbist_en high
  function automatic string from_bist(longint at_edge);
    if (stop_edges == 0)
      return $sformatf("edge %0d", at_edge);
    if (at_edge < bist_edge)
      return $sformatf("b0-%0d of the stop after %0d edges", bist_edge - at_edge, stop_edges);
    return $sformatf("b0+%0d of the stop after %0d edges", at_edge - bist_edge, stop_edges);
  endfunction

  always @(posedge clk) begin : core_edge
    drive_t observed;
    drive_t code;
    int     slot;
    cycle = cycle + 1;

    // BIST enable
    if (mbist_en === 1'b1) begin
      high_edges++;
      if (high_edges == 1)
        bist_edge = cycle;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (!judge)
        continue;

      // Drive codes
      observed = {drive_red[12 * lane +: 12], drive_green[12 * lane +: 12], drive_blue[12 * lane +: 12]};
      slot     = int'((cycle - LATENCY) % SLOTS);
      if (drive_valid[lane] === 1'b1) begin
        if (!in_flight[lane][slot] || taken[lane][slot] != cycle - LATENCY) begin
          unexpected++;
          fail($sformatf("lane %0d: drive_valid with no pulse taken %0d edges before", lane, LATENCY));
        end else if (observed !== due_code[lane][slot]) begin
          wrong++;
          fail($sformatf("lane %0d: wrong drive code %03h %03h %03h, expected %03h %03h %03h, pulse taken at %s", lane,
                         observed.red, observed.green, observed.blue, due_code[lane][slot].red,
                         due_code[lane][slot].green, due_code[lane][slot].blue, from_bist(taken[lane][slot])));
        end else begin
          checked++;
        end
        in_flight[lane][slot] = 1'b0;
      end else if (drive_valid[lane] === 1'b0) begin
        if (in_flight[lane][slot] && taken[lane][slot] == cycle - LATENCY) begin
          missing++;
          fail($sformatf("lane %0d: no drive code for the pulse taken at %s", lane, from_bist(taken[lane][slot])));
          in_flight[lane][slot] = 1'b0;
        end
        if (observed !== '0)
          fail($sformatf("lane %0d: drive code %09h while drive_valid is low", lane, observed));
      end else begin
        fail($sformatf("lane %0d: drive_valid unknown", lane));
      end

      // Pulses
      slot = int'(cycle % SLOTS);
      if ($isunknown(pulse_ready[lane])) begin
        fail($sformatf("lane %0d: pulse_ready unknown", lane));
      end else if (pulse_valid[lane] && pulse_ready[lane]) begin
        code = expected_code(lane, pulse_x[16 * lane +: 16], pulse_y[16 * lane +: 16], pulse_red[12 * lane +: 12],
                             pulse_green[12 * lane +: 12], pulse_blue[12 * lane +: 12]);
        in_flight[lane][slot] = 1'b1;
        taken[lane][slot]     = cycle;
        due_code[lane][slot]  = code;
        last_taken[lane]      = cycle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------
  task automatic arm_lanes(string what);
    int waited;
    wait_status(STATUS_BIST | STATUS_ARMED, '0, $sformatf("BIST inactive and lanes disarmed %s", what));
    ring_write(ADDRESS_ARM, 32'((1 << LANES) - 1));
    waited = 0;
    while (pulse_ready !== '1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (pulse_ready !== '1)
      fail($sformatf("pulse_ready %b after an ARM %s", pulse_ready, what));
  endtask

  // mbist_en is high at exactly edges b0 to b0 + edges - 1
  task automatic stop_in_drain(int edges);
    @(negedge clk);
    #(0.2 * period);
    high_edges = 0;
    stop_edges = edges;
    mbist_en   = 1'b1;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    #(0.3 * period);
    mbist_en = 1'b0;
    @(posedge clk);
    #(0.1 * period);
    if (high_edges != edges)
      fail($sformatf("mbist_en was high at %0d edges, not %0d", high_edges, edges));
  endtask

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------
  initial begin : main
    int     errors_before;
    int     checked_before;
    longint closed [LANES];

    if (LANES != buc_model_pkg::LANES)
      fail($sformatf("built with %0d lanes, the model has %0d", LANES, buc_model_pkg::LANES));

    // Resets
    #(200.0);
    ring_rst_n = 1'b1;
    #(7.3);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    judge = 1'b1;
    wait_status(STATUS_VALID | STATUS_RESET, STATUS_VALID, "first snapshot after the resets");

    // Geometry and enable of every lane
    for (int lane = 0; lane < LANES; lane++) begin
      ring_write(lane_address(lane, FIELD_ORIGIN_X), 32'h0000_0000);
      ring_write(lane_address(lane, FIELD_ORIGIN_Y), 32'h0000_0000);
      ring_write(lane_address(lane, FIELD_SCALE_X), 32'h0000_1000);
      ring_write(lane_address(lane, FIELD_SCALE_Y), 32'h0000_1000);
      ring_write(lane_address(lane, FIELD_ENABLE), 32'h0000_0001);
    end

    load_lattice();
    arm_lanes("before the first stop");
    repeat (TRAFFIC) @(negedge clk);

    // Stops after 1 to 12 edges of mbist_en
    for (int edges = FIRST_STOP; edges <= LAST_STOP; edges++) begin
      errors_before  = errors;
      checked_before = checked;
      stop_in_drain(edges);
      repeat (RETIRE_WAIT) @(negedge clk);
      closed = last_taken;
      arm_lanes($sformatf("after the stop after %0d edges", edges));
      repeat (TRAFFIC) @(negedge clk);
      $display("note: stop after %0d edges: last pulse taken at b0+%0d, %0d drive codes checked, %0d checks failed",
               edges, closed[LANES - 1] - bist_edge, checked - checked_before, errors - errors_before);
    end

    // Last pulses out
    pulse_valid = '0;
    repeat (LATENCY + 8) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++)
      for (int slot = 0; slot < SLOTS; slot++)
        if (in_flight[lane][slot])
          fail($sformatf("lane %0d: no drive code for the pulse taken at edge %0d", lane, taken[lane][slot]));
    if (checked == 0)
      fail("no drive code was checked");
    $display("checked %0d drive codes on %0d lanes: %0d wrong, %0d missing, %0d without a pulse", checked, LANES, wrong,
             missing, unexpected);
    finish_run();
  end

endmodule
