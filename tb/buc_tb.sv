// ----------------------------------------------------------------------------
// buc_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module buc_tb;

  import buc_model_pkg::*;

  // ==========================================================================
  // Run control
  // ==========================================================================

  localparam longint NEVER        = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int     HISTORY      = 1024;
  localparam real    RING_PERIOD  = 10.0;
  localparam real    SHADOW_AGE   = 160.0;
  localparam int     STATUS_SLACK = 8;
  localparam int     BIST_WAIT    = 64;
  localparam int     BIST_LENGTH  = 2560;
  localparam int     BIST_EXIT    = 16;
  localparam int     BIST_SYNC    = 2;
  localparam int     BIST_DONE    = 2643;
  localparam int     COPY_REACH   = 3;
  localparam real    RESET_MIN    = 40.0;

  string test_name;
  int    lane_count;
  int    seed;
  real   period;
  int    errors = 0;
  int    reported = 0;

  // Banks with a stuck bit, from +sram_defect=LANE.BANK[,LANE.BANK...], as the SRAM model reads them
  string            defect_text;
  logic [LANES-1:0] defect_lanes = '0;
  logic [31:0]      defect_mask = '0;
  bit               defect_may_fail = 0;

  function automatic void fail(string message);
    errors++;
    if (reported < 60) begin
      $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
      reported++;
    end
  endfunction

  // MBIST holds bit 4 LANE + BANK of every listed bank
  function automatic void read_defects(string text);
    string entry;
    int    start;
    int    separator;
    int    lane;
    int    bank;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        entry     = (i > start) ? text.substr(start, i - 1) : "";
        separator = -1;
        for (int j = 1; j < entry.len(); j++)
          if (entry[j] == ".")
            separator = j;
        lane = -1;
        bank = -1;
        if (separator > 0 && separator < entry.len() - 1) begin
          lane = entry.substr(0, separator - 1).atoi();
          bank = entry.substr(separator + 1, entry.len() - 1).atoi();
        end
        if (lane < 0 || lane >= LANES || bank < 0 || bank > 3) begin
          fail($sformatf("+sram_defect=%s: %s names no bank", text, entry));
        end else begin
          defect_mask[4 * lane + bank] = 1'b1;
          defect_lanes[lane]           = 1'b1;
        end
        start = i + 1;
      end
    end
  endfunction

  function automatic void note(string message);
    $display("note %0.1f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                  clk         = 1'b0;
  logic                  ring_clk    = 1'b0;
  logic                  rst_n       = 1'b0;
  logic                  ring_rst_n  = 1'b0;
  logic [LANES-1:0]      pulse_valid = '0;
  logic [LANES-1:0]      pulse_ready;
  logic [16*LANES-1:0]   pulse_x     = '0;
  logic [16*LANES-1:0]   pulse_y     = '0;
  logic [12*LANES-1:0]   pulse_red   = '0;
  logic [12*LANES-1:0]   pulse_green = '0;
  logic [12*LANES-1:0]   pulse_blue  = '0;
  logic [LANES-1:0]      drive_valid;
  logic [LANES-1:0]      drive_ready = '1;
  logic [12*LANES-1:0]   drive_red;
  logic [12*LANES-1:0]   drive_green;
  logic [12*LANES-1:0]   drive_blue;
  logic [63:0]           grid_tdata  = '0;
  logic                  grid_tvalid = 1'b0;
  logic                  grid_tuser  = 1'b0;
  logic                  grid_tlast  = 1'b0;
  logic                  grid_tready;
  logic                  ring_in_valid = 1'b0;
  logic                  ring_in_start = 1'b0;
  logic [15:0]           ring_in_data  = '0;
  logic                  ring_out_valid;
  logic                  ring_out_start;
  logic [15:0]           ring_out_data;
  logic                  test_mode   = 1'b0;
  logic                  scan_en     = 1'b0;
  logic [4:0]            scan_in     = '0;
  logic [4:0]            scan_out;
  logic                  mbist_en    = 1'b0;
  logic                  mbist_done;
  logic                  mbist_fail;

  buc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pulse_valid    (pulse_valid),
    .pulse_ready    (pulse_ready),
    .pulse_x        (pulse_x),
    .pulse_y        (pulse_y),
    .pulse_red      (pulse_red),
    .pulse_green    (pulse_green),
    .pulse_blue     (pulse_blue),
    .drive_valid    (drive_valid),
    .drive_ready    (drive_ready),
    .drive_red      (drive_red),
    .drive_green    (drive_green),
    .drive_blue     (drive_blue),
    .grid_tdata     (grid_tdata),
    .grid_tvalid    (grid_tvalid),
    .grid_tuser     (grid_tuser),
    .grid_tlast     (grid_tlast),
    .grid_tready    (grid_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_en       (mbist_en),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    if ($value$plusargs("sram_defect=%s", defect_text))
      read_defects(defect_text);
    void'($urandom(seed));
    // A run-time lane count keeps the simulator from unrolling every lane loop
    lane_count = LANES;
    fork
      forever #(period / 2.0) clk = ~clk;
      begin
        // Offset keeps the ring edges away from the core edges
        #(0.3);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  function automatic longint ring_to_core(longint ring_cycles);
    return longint'($ceil(real'(ring_cycles) * RING_PERIOD / period));
  endfunction

  // ==========================================================================
  // Model state
  // ==========================================================================

  // core domain
  longint      cycle = 0;
  bit          judge_core = 0;
  int          reset_low_edges = 0;
  longint      core_release_edge    = -NEVER;
  int          bist_high_edges = 0;
  longint      bist_start_edge      = -NEVER;
  longint      bist_previous_start  = -NEVER;
  longint      bist_exit_edge       = -NEVER;
  longint      bist_wipe_edge       = NEVER;
  bit          bist_completed = 0;
  bit          bist_done_seen = 0;
  bit          done_before = 0;
  bit          exit_done_pending = 0;
  bit          exit_ready_pending = 0;

  // lattice
  typedef struct {
    int          index;
    logic [63:0] value;
    longint      taken;
  } knot_write_t;

  typedef struct {
    int          key;
    logic [63:0] value;
  } alternate_t;

  logic [63:0]  lattice       [LANES][KNOTS];
  bit           known         [LANES][KNOTS];
  int           pending_count [LANES][KNOTS];
  int           alternate_count [LANES][KNOTS];
  knot_write_t  pending       [8][$];
  alternate_t   alternates    [$];
  int           queue_bound   [LANES];
  int           queue_bound_peak = 0;

  // lanes
  geometry_t    lane_geometry [LANES];
  geometry_t    geometry_previous [LANES];
  real          geometry_written [LANES];
  real          geometry_settled [LANES];
  real          copy_settle_time = 0.0;
  real          copy_old_latest [LANES];
  real          copy_new_earliest [LANES];
  logic [LANES-1:0] ready_never = '0;
  bit           armed_model   [LANES];
  longint       ready_low_from [LANES];
  longint       last_gap      [LANES];
  int           quiet_edges   [LANES];
  logic [63:0]  accept_history [LANES];

  // status
  logic [15:0]  drops         [LANES];
  bit           overrun       [LANES];
  bit           parity_flag   [LANES];
  bit           parity_maybe  [LANES];
  bit           loader_error = 0;

  real          history_time   [HISTORY];
  logic [31:0]  history_status [HISTORY];
  bit           history_fail   [HISTORY];
  logic [31:0]  history_mask   [HISTORY];
  logic [15:0]  history_drops  [HISTORY][LANES];
  int           history_head = 0;
  int           history_fill = 0;

  real          reset_change_time  [$];
  logic         reset_change_level [$];
  real          ring_reset_change_time [$];

  // loader
  loader_t      loader;
  loader_t      loader_before_reset;
  int           loader_stall = 0;

  // ring domain
  longint       ring_cycle = 0;
  bit           judge_ring = 0;
  int           ring_low_edges = 0;
  longint       ring_reset_edge   = -NEVER;
  longint       ring_release_edge = -NEVER;
  logic [31:0]  scratch = '0;
  logic [15:0]  ring_register [LANES][5];
  longint       transfer_free = 0;

  // scoreboard
  typedef struct {
    longint      taken;
    logic [15:0] x;
    logic [15:0] y;
    logic [11:0] red;
    logic [11:0] green;
    logic [11:0] blue;
    geometry_t   geometry;
    geometry_t   previous;
    bit          either;
    real         since_write;
    longint      gap;
    bit          optional;
  } expect_t;

  expect_t      expected [8][$];
  longint       drives_checked = 0;
  longint       drives_dropped = 0;
  int           latency_seen = 0;
  bit           latency_mixed = 0;

  // workload window
  bit           window_open = 0;
  longint       window_accepted = 0;
  longint       window_cycles = 0;

  // ==========================================================================
  // Stimulus state
  // ==========================================================================

  typedef struct {
    logic [15:0] x;
    logic [15:0] y;
    logic [11:0] red;
    logic [11:0] green;
    logic [11:0] blue;
  } pulse_t;

  int           pulse_rate    [LANES];
  logic [15:0]  x_low         [LANES];
  logic [15:0]  x_high        [LANES];
  logic [15:0]  y_low         [LANES];
  logic [15:0]  y_high        [LANES];
  pulse_t       pulse_list    [8][$];
  bit           from_list     [LANES];
  int           drive_ready_rate [LANES];

  typedef struct {
    logic [63:0] data;
    logic        user;
    logic        last;
  } beat_t;

  beat_t        beats[$];
  int           loader_gap = 0;

  typedef struct {
    logic        valid;
    logic        start;
    logic [15:0] data;
    int          frame;
    int          word;
  } ring_word_t;

  ring_word_t   ring_queue[$];
  int           ring_in_frame = -1;
  int           ring_in_word = 0;
  bit           ring_background = 0;

  // ==========================================================================
  // Ring frame records
  // ==========================================================================

  typedef struct {
    frame_t         sent;
    frame_t         expected;
    logic [31:0]    received;
    int             words_seen;
    bit             cut;
    bit             finished;
    bit             complete;
    bit             ambiguous;
    bit             status_read;
    bit             write_unresolved;
    register_kind_e kind;
    int             lane;
    real            first_time;
  } frame_record_t;

  typedef struct {
    longint      due;
    int          frame;
    int          word;
    logic        start;
    logic [15:0] data;
    bit          check_data;
    bit          has_alternate;
    logic [15:0] alternate;
  } ring_expect_t;

  frame_record_t frames [int];

  function automatic frame_record_t blank_record(frame_t frame);
    frame_record_t record;
    record.sent             = frame;
    record.expected         = frame;
    record.received         = '0;
    record.words_seen       = 0;
    record.cut              = 0;
    record.finished         = 0;
    record.complete         = 0;
    record.ambiguous        = 0;
    record.status_read      = 0;
    record.write_unresolved = 0;
    record.kind             = REG_UNMAPPED;
    record.lane             = 0;
    record.first_time       = 0.0;
    return record;
  endfunction
  int            next_frame = 0;
  ring_expect_t  ring_expected[$];
  logic [31:0]   unresolved_write [int];

  // input assembly
  int            assembled_words = 0;
  logic [15:0]   assembled [3];
  int            assembled_frame = 0;
  longint        assembled_edge = 0;
  real           assembled_time = 0.0;
  bit            assembled_ambiguous = 0;

  // Every variable starts from a known value, because netlist runs fill
  // uninitialised bench variables at random
  initial begin : clear_model
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < KNOTS; index++) begin
        lattice[lane][index]         = '0;
        known[lane][index]           = 0;
        pending_count[lane][index]   = 0;
        alternate_count[lane][index] = 0;
      end
      queue_bound[lane]      = 0;
      lane_geometry[lane]    = default_geometry();
      geometry_previous[lane] = default_geometry();
      geometry_written[lane]  = 0.0;
      geometry_settled[lane]  = 0.0;
      copy_old_latest[lane]   = -1.0;
      copy_new_earliest[lane] = -1.0;
      armed_model[lane]      = 0;
      ready_low_from[lane]   = 0;
      last_gap[lane]         = 0;
      quiet_edges[lane]      = 0;
      accept_history[lane]   = '0;
      drops[lane]            = '0;
      overrun[lane]          = 0;
      parity_flag[lane]      = 0;
      parity_maybe[lane]     = 0;
      pulse_rate[lane]       = 0;
      x_low[lane]            = '0;
      x_high[lane]           = '1;
      y_low[lane]            = '0;
      y_high[lane]           = '1;
      from_list[lane]        = 0;
      drive_ready_rate[lane] = 100;
      for (int field = 0; field < 5; field++)
        ring_register[lane][field] = lane_register_default(field);
    end
    for (int slot = 0; slot < HISTORY; slot++) begin
      history_time[slot]   = 0.0;
      history_status[slot] = '0;
      history_fail[slot]   = 0;
      history_mask[slot]   = '0;
      for (int lane = 0; lane < LANES; lane++)
        history_drops[slot][lane] = '0;
    end
    for (int i = 0; i < 3; i++)
      assembled[i] = '0;
    loader.state                  = LOADER_SYNC;
    loader.lane                   = 0;
    loader.index                  = 0;
    loader.remaining              = 0;
    loader_before_reset           = loader;
  end

  // ==========================================================================
  // Lattice model
  // ==========================================================================

  function automatic void commit_knot(int lane, int index, logic [63:0] value);
    lattice[lane][index] = value;
    known[lane][index]   = 1;
    if (alternate_count[lane][index] > 0) begin
      for (int i = alternates.size() - 1; i >= 0; i--)
        if (alternates[i].key == lane * KNOTS + index)
          alternates.delete(i);
      alternate_count[lane][index] = 0;
    end
  endfunction

  function automatic void add_alternate(int lane, int index, logic [63:0] value);
    alternate_t entry;
    entry.key   = lane * KNOTS + index;
    entry.value = value;
    alternates.push_back(entry);
    alternate_count[lane][index]++;
  endfunction

  // A knot write may have happened or not: both values stay possible
  function automatic void lose_pending(int lane);
    for (int i = 0; i < pending[lane].size(); i++) begin
      add_alternate(lane, pending[lane][i].index, pending[lane][i].value);
      pending_count[lane][pending[lane][i].index] = 0;
    end
    pending[lane].delete();
    queue_bound[lane] = 0;
  endfunction

  function automatic void lattice_forget();
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int i = 0; i < pending[lane].size(); i++)
        pending_count[lane][pending[lane][i].index] = 0;
      pending[lane].delete();
      queue_bound[lane] = 0;
      for (int index = 0; index < KNOTS; index++) begin
        known[lane][index]           = 0;
        alternate_count[lane][index] = 0;
      end
    end
    alternates.delete();
  endfunction

  function automatic void lattice_zero();
    for (int lane = 0; lane < lane_count; lane++)
      for (int index = 0; index < KNOTS; index++) begin
        lattice[lane][index] = '0;
        known[lane][index]   = 1;
      end
  endfunction

  // Writes wait for cycles without a bank read, so a knot is certainly in its
  // bank only after the lane has gone 64 cycles without a pulse.
  function automatic void retire_knots(longint now);
    for (int lane = 0; lane < lane_count; lane++) begin
      if (quiet_edges[lane] >= 64) begin
        while (pending[lane].size() > 0 && pending[lane][0].taken <= now - 64) begin
          pending_count[lane][pending[lane][0].index]--;
          commit_knot(lane, pending[lane][0].index, pending[lane][0].value);
          void'(pending[lane].pop_front());
        end
      end
    end
  endfunction

  // ==========================================================================
  // Drive scoreboard
  // ==========================================================================

  logic [63:0] candidate [4][$];

  // Values a corner can hold for a pulse. A pending knot is left out only when
  // the lane read in every cycle from its arrival to the pulse.
  function automatic bit gather_candidates(int lane, int corner, int index, longint gap);
    candidate[corner].delete();
    if (!known[lane][index])
      return 0;
    candidate[corner].push_back(lattice[lane][index]);
    if (pending_count[lane][index] > 0)
      for (int i = 0; i < pending[lane].size(); i++)
        if (pending[lane][i].index == index && gap >= pending[lane][i].taken - 8)
          candidate[corner].push_back(pending[lane][i].value);
    if (alternate_count[lane][index] > 0)
      foreach (alternates[i])
        if (alternates[i].key == lane * KNOTS + index)
          candidate[corner].push_back(alternates[i].value);
    return 1;
  endfunction

  function automatic bit match_geometry(int lane, expect_t pulse, geometry_t geometry, drive_t observed,
                                        output bit parity_bad, output bit parity_mixed, output bit unknown);
    axis_t  ax;
    axis_t  ay;
    int     index [4];
    bit     matched;
    bit     bad;
    drive_t code;
    ax = axis_position(pulse.x, geometry.origin_x, geometry.scale_x);
    ay = axis_position(pulse.y, geometry.origin_y, geometry.scale_y);
    unknown      = 0;
    matched      = 0;
    parity_bad   = 0;
    parity_mixed = 0;
    for (int corner = 0; corner < 4; corner++) begin
      index[corner] = corner_knot(corner, ay.lattice_cell, ax.lattice_cell);
      if (!gather_candidates(lane, corner, index[corner], pulse.gap))
        unknown = 1;
    end
    if (unknown)
      return 0;
    for (int a = 0; a < candidate[0].size(); a++)
      for (int b = 0; b < candidate[1].size(); b++)
        for (int c = 0; c < candidate[2].size(); c++)
          for (int d = 0; d < candidate[3].size(); d++) begin
            code = drive_code(candidate[0][a], candidate[1][b], candidate[2][c], candidate[3][d],
                              ax.fraction, ay.fraction, pulse.red, pulse.green, pulse.blue);
            if (code == observed) begin
              bad = !parity_good(candidate[0][a]) || !parity_good(candidate[1][b]) ||
                    !parity_good(candidate[2][c]) || !parity_good(candidate[3][d]);
              if (matched && bad != parity_bad)
                parity_mixed = 1;
              parity_bad = parity_bad | bad;
              matched    = 1;
            end
          end
    return matched;
  endfunction

  // Geometry tried for a pulse: 0 its own, 1 to 15 its own with the registers
  // of the mask taken from the previous geometry, 16 the defaults
  function automatic geometry_t trial_geometry(expect_t pulse, int choice);
    geometry_t geometry;
    geometry = pulse.geometry;
    if (choice == 16)
      return default_geometry();
    if (choice[0])
      geometry.origin_x = pulse.previous.origin_x;
    if (choice[1])
      geometry.origin_y = pulse.previous.origin_y;
    if (choice[2])
      geometry.scale_x = pulse.previous.scale_x;
    if (choice[3])
      geometry.scale_y = pulse.previous.scale_y;
    return geometry;
  endfunction

  // The matching runs from one call site, so the simulator builds it once
  function automatic void check_drive(int lane, expect_t pulse, drive_t observed, longint now);
    bit        parity_bad;
    bit        parity_mixed;
    bit        unknown;
    bit        own_bad;
    bit        own_mixed;
    bit        own_unknown;
    bit        matched_own;
    bit        matched_previous;
    bit        matched_default;
    bit        wanted;
    geometry_t geometry;
    int        latency;
    latency = int'(now - pulse.taken);
    drives_checked++;
    if (latency_seen < 0)
      latency_seen = latency;
    else if (latency != latency_seen)
      latency_mixed = 1;
    if (latency != LATENCY)
      fail($sformatf("lane %0d: drive code %0d cycles after its pulse, not %0d", lane, latency, LATENCY));

    // own geometry, then the registers of a write still on its way
    own_bad          = 0;
    own_mixed        = 0;
    own_unknown      = 0;
    matched_own      = 0;
    matched_previous = 0;
    matched_default  = 0;
    /*verilator unroll_disable*/
    for (int choice = 0; choice <= 16; choice++) begin
      geometry = trial_geometry(pulse, choice);
      if (choice == 0)
        wanted = 1;
      else if (choice < 16)
        wanted = geometry != pulse.geometry && !matched_previous && (pulse.either || !matched_own);
      else
        wanted = !matched_own && !matched_previous && !own_unknown;
      if (!wanted)
        continue;
      if (match_geometry(lane, pulse, geometry, observed, parity_bad, parity_mixed, unknown)) begin
        if (choice == 0) begin
          matched_own = 1;
          own_bad     = parity_bad;
          own_mixed   = parity_mixed;
        end else if (choice < 16) begin
          matched_previous = 1;
        end else begin
          matched_default = 1;
        end
      end
      if (choice == 0)
        own_unknown = unknown;
    end

    if (matched_own) begin
      if (own_mixed)
        parity_maybe[lane] = 1;
      else if (own_bad)
        parity_flag[lane] = 1;
      if (pulse.either && !matched_previous &&
          (copy_new_earliest[lane] < 0.0 || pulse.since_write < copy_new_earliest[lane]))
        copy_new_earliest[lane] = pulse.since_write;
      return;
    end
    if (pulse.either && matched_previous) begin
      if (pulse.since_write > copy_old_latest[lane])
        copy_old_latest[lane] = pulse.since_write;
      return;
    end
    if (own_unknown && pulse.optional)
      return;
    if (own_unknown)
      fail($sformatf("lane %0d: pulse at x %04h y %04h read a knot the bench never loaded", lane, pulse.x, pulse.y));
    else if (matched_previous)
      fail($sformatf("lane %0d: pulse taken %0.1f ns after the last word of a register write used the old value; a copy must reach the lane within %0d ring cycles",
                     lane, pulse.since_write, COPY_REACH));
    else if (matched_default)
      fail($sformatf("lane %0d: pulse taken at %0d (x %04h y %04h) used the default geometry, not its own",
                     lane, pulse.taken, pulse.x, pulse.y));
    else
      fail($sformatf("lane %0d: drive %03h %03h %03h for pulse taken at %0d (x %04h y %04h rgb %03h %03h %03h) differs from the model",
                     lane, observed.red, observed.green, observed.blue, pulse.taken, pulse.x, pulse.y,
                     pulse.red, pulse.green, pulse.blue));
  endfunction

  // ==========================================================================
  // Status history
  // ==========================================================================

  bit bist_active_model = 0;

  function automatic void push_history(real now_time);
    logic [7:0]  armed = '0;
    logic [7:0]  overrun_bits = '0;
    logic [7:0]  parity_bits_now = '0;
    logic [7:0]  maybe_bits = '0;
    for (int lane = 0; lane < lane_count; lane++) begin
      armed[lane]           = (pulse_ready[lane] === 1'b1);
      overrun_bits[lane]    = overrun[lane];
      parity_bits_now[lane] = parity_flag[lane];
      maybe_bits[lane]      = parity_maybe[lane];
      history_drops[history_head][lane] = drops[lane];
    end
    history_time[history_head]   = now_time;
    history_status[history_head] = status_word(1'b0, 1'b0, mbist_done === 1'b1, mbist_fail === 1'b1, loader_error,
                                               bist_active_model, armed, overrun_bits, parity_bits_now);
    history_fail[history_head]   = (mbist_fail === 1'b1);
    history_mask[history_head]   = {maybe_bits, 24'h0};
    history_head = (history_head + 1) % HISTORY;
    if (history_fill < HISTORY)
      history_fill++;
  endfunction

  // rst_n level over [from, to]: 0 or 1 if constant, 2 if it changed
  function automatic int reset_level(real from, real to);
    logic level;
    level = 1'b0;
    foreach (reset_change_time[i])
      if (reset_change_time[i] <= from)
        level = reset_change_level[i];
    foreach (reset_change_time[i])
      if (reset_change_time[i] > from && reset_change_time[i] <= to && reset_change_level[i] != level)
        return 2;
    return int'(level);
  endfunction

  always @(rst_n) begin
    reset_change_time.push_back($realtime);
    reset_change_level.push_back(rst_n);
    note($sformatf("rst_n %b", rst_n));
  end

  always @(ring_rst_n) begin
    ring_reset_change_time.push_back($realtime);
    note($sformatf("ring_rst_n %b", ring_rst_n));
  end

  // A ring reset clears the shadow as well
  function automatic bit ring_reset_since(real from);
    foreach (ring_reset_change_time[i])
      if (ring_reset_change_time[i] > from)
        return 1;
    return 0;
  endfunction

  // The shadow holds a snapshot captured at most 160 ns before the read. The
  // status registers may trail the ports by a few cycles, hence the slack.
  function automatic bit status_in_window(real read_time, register_kind_e kind, int lane, logic [31:0] value);
    int  slot;
    real oldest;
    oldest = read_time - SHADOW_AGE - STATUS_SLACK * period;

    // a valid shadow holds a snapshot taken after the last core reset
    if (kind == REG_STATUS)
      foreach (reset_change_time[i])
        if (reset_change_level[i] === 1'b1 && reset_change_time[i] > oldest && reset_change_time[i] <= read_time)
          oldest = reset_change_time[i];
    for (int age = 1; age <= history_fill; age++) begin
      slot = (history_head - age + HISTORY) % HISTORY;
      if (history_time[slot] > read_time)
        continue;
      if (history_time[slot] < oldest)
        break;
      if (kind == REG_STATUS) begin
        if (((history_status[slot] ^ value) & ~history_mask[slot] & 32'hFFFF_FFFC) == 0)
          return 1;
      end else if (kind == REG_DROPS) begin
        if (value == {16'h0, history_drops[slot][lane]})
          return 1;
      end else if (kind == REG_MBIST) begin
        if (value == (history_fail[slot] ? defect_mask : 32'h0))
          return 1;
      end
    end
    return 0;
  endfunction

  function automatic void check_status_read(frame_record_t record);
    logic [31:0] value;
    real         read_time;
    value     = record.received;
    read_time = record.first_time;
    case (record.kind)
      REG_STATUS: begin
        if (reset_level(read_time - 100.0, read_time + 40.0) == 0 && value[0] !== 1'b1)
          fail($sformatf("STATUS %08h: core_in_reset clear during a core reset", value));
        if (reset_level(read_time - 100.0, read_time + 40.0) == 1 && value[0] !== 1'b0)
          fail($sformatf("STATUS %08h: core_in_reset set with the core out of reset", value));
        if (value[0] && value[1])
          fail($sformatf("STATUS %08h: shadow_valid together with core_in_reset", value));
        if (reset_level(read_time - 500.0, read_time + 40.0) == 1 && !ring_reset_since(read_time - 500.0) &&
            value[1] !== 1'b1)
          fail($sformatf("STATUS %08h: shadow_valid clear long after the core reset", value));
        if (!value[1] && value[31:2] != '0)
          fail($sformatf("STATUS %08h: fields set while shadow_valid is clear", value));
        if (value[1] && !status_in_window(read_time, REG_STATUS, 0, value))
          fail($sformatf("STATUS %08h matches no core state of the last %0.0f ns", value, SHADOW_AGE));
      end
      REG_MBIST: begin
        if (defect_mask == '0 && value != '0)
          fail($sformatf("MBIST %08h: fail bits set on good memories", value));
        if (defect_mask != '0 && !status_in_window(read_time, REG_MBIST, 0, value))
          fail($sformatf("MBIST %08h matches no fail state of the last %0.0f ns, the defective bank gives %08h", value,
                         SHADOW_AGE, defect_mask));
      end
      REG_DROPS: begin
        if (reset_level(read_time - 200.0, read_time) == 0) begin
          if (value != '0)
            fail($sformatf("DROPS lane %0d reads %08h during a core reset", record.lane, value));
        end else if (!status_in_window(read_time, REG_DROPS, record.lane, value)) begin
          fail($sformatf("DROPS lane %0d reads %08h, no count of the last %0.0f ns (now %0d)",
                         record.lane, value, SHADOW_AGE, drops[record.lane]));
        end
      end
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Ring register model
  // ==========================================================================

  function automatic logic [31:0] register_read(logic [9:0] address);
    register_decode_t decoded;
    decoded = decode_address(address);
    case (decoded.kind)
      REG_ID:      return ID_VALUE;
      REG_SCRATCH: return scratch;
      REG_LANE:    return {16'h0, ring_register[decoded.lane][decoded.field]};
      default:     return '0;
    endcase
  endfunction

  function automatic longint ready_bound();
    longint backlog;
    backlog = transfer_free - ring_cycle;
    if (backlog < 0)
      backlog = 0;
    if (backlog > 8 * (5 * LANES + 2) + 20)
      backlog = 8 * (5 * LANES + 2) + 20;
    return cycle + ring_to_core(backlog + 10) + 10;
  endfunction

  function automatic void mark_transfer(int copies);
    if (transfer_free < ring_cycle)
      transfer_free = ring_cycle;
    transfer_free += 8 * copies;
  endfunction

  function automatic bit core_held();
    return bist_active_model || mbist_en === 1'b1;
  endfunction

  function automatic void lane_update(int lane);
    bit allowed;
    geometry_t next;
    allowed = armed_model[lane] && ring_register[lane][FIELD_ENABLE][0];
    if (allowed) begin
      next.origin_x = ring_register[lane][FIELD_ORIGIN_X];
      next.origin_y = ring_register[lane][FIELD_ORIGIN_Y];
      next.scale_x  = ring_register[lane][FIELD_SCALE_X];
      next.scale_y  = ring_register[lane][FIELD_SCALE_Y];

      // a running lane takes a new value once its copy has arrived
      if (ready_low_from[lane] == NEVER && next != lane_geometry[lane]) begin
        if ($realtime >= geometry_settled[lane])
          geometry_previous[lane] = lane_geometry[lane];
        geometry_written[lane] = $realtime;
        if (copy_settle_time > geometry_settled[lane])
          geometry_settled[lane] = copy_settle_time;
      end
      ready_low_from[lane] = NEVER;
      lane_geometry[lane]  = next;
    end else if (ready_low_from[lane] == NEVER) begin
      ready_low_from[lane] = ready_bound();
    end
  endfunction

  function automatic void register_write(frame_t frame);
    register_decode_t decoded;
    decoded = decode_address(frame.address);
    case (decoded.kind)
      REG_SCRATCH: scratch = frame.data;
      REG_LANE: begin
        ring_register[decoded.lane][decoded.field] = frame.data[15:0] & lane_register_mask(decoded.field);
        // behind pending copies the write may wait for all of them
        if (transfer_free > ring_cycle)
          copy_settle_time = $realtime + real'(transfer_free + 8 - ring_cycle) * RING_PERIOD;
        else
          copy_settle_time = $realtime + COPY_REACH * RING_PERIOD;
        mark_transfer(1);
        if (armed_model[decoded.lane] && ring_register[decoded.lane][FIELD_ENABLE][0] &&
            decoded.field != FIELD_ENABLE)
          note($sformatf("configuration of armed lane %0d written", decoded.lane));
        lane_update(decoded.lane);
      end
      REG_ARM: begin
        mark_transfer(1);
        for (int lane = 0; lane < lane_count; lane++) begin
          if (!frame.data[lane])
            continue;
          if (rst_n !== 1'b1 || cycle - core_release_edge < 40) begin
            // an ARM written during a core reset may or may not survive it
            ready_low_from[lane] = NEVER;
            lane_geometry[lane].origin_x = ring_register[lane][FIELD_ORIGIN_X];
            lane_geometry[lane].origin_y = ring_register[lane][FIELD_ORIGIN_Y];
            lane_geometry[lane].scale_x  = ring_register[lane][FIELD_SCALE_X];
            lane_geometry[lane].scale_y  = ring_register[lane][FIELD_SCALE_Y];
          end else if (!core_held()) begin
            armed_model[lane] = 1;
            lane_update(lane);
          end
        end
      end
      REG_DISARM: begin
        mark_transfer(1);
        for (int lane = 0; lane < lane_count; lane++)
          if (frame.data[lane]) begin
            armed_model[lane] = 0;
            lane_update(lane);
          end
      end
      REG_CLEAR: begin
        mark_transfer(1);
        for (int lane = 0; lane < lane_count; lane++)
          if (frame.data[lane]) begin
            overrun[lane]      = 0;
            drops[lane]        = '0;
            parity_flag[lane]  = 0;
            parity_maybe[lane] = 0;
          end
        if (frame.data[8])
          loader_error = 0;
      end
      default: ;
    endcase
  endfunction

  function automatic void ring_defaults();
    scratch = '0;
    for (int lane = 0; lane < lane_count; lane++)
      for (int field = 0; field < 5; field++)
        ring_register[lane][field] = lane_register_default(field);
    unresolved_write.delete();
  endfunction

  // ==========================================================================
  // Ring station model
  // ==========================================================================

  // 0 run, 1 maybe in reset, 2 in reset
  function automatic int ring_state(longint at);
    if (ring_low_edges > 0)
      return (at - ring_reset_edge <= 3) ? 1 : 2;
    if (at - ring_release_edge <= 3)
      return 1;
    return 0;
  endfunction

  function automatic bit ring_output_uncertain(longint at);
    if (ring_reset_edge == -NEVER)
      return 0;
    if (ring_low_edges > 0)
      return at >= ring_reset_edge + 1;
    return at >= ring_reset_edge + 1 && at <= ring_release_edge + 5;
  endfunction

  function automatic bit ring_output_quiet(longint at);
    if (ring_reset_edge == -NEVER)
      return 0;
    if (ring_low_edges > 0)
      return at >= ring_reset_edge + 5;
    return at >= ring_reset_edge + 5 && at <= ring_release_edge + 5;
  endfunction

  function automatic void finish_discarded(int id);
    if (id >= 0 && frames.exists(id) && !frames[id].finished) begin
      frames[id].finished = 1;
      frames[id].complete = 0;
    end
  endfunction

  function automatic void frame_complete(longint at);
    frame_t            frame;
    frame_t            output_frame;
    register_decode_t  decoded;
    logic [31:0]       value;
    ring_expect_t      word;
    frame_record_t     record;
    int                id;
    bit                alternate_valid;
    logic [31:0]       alternate_value;
    frame   = frame_from_words(assembled[0], assembled[1], assembled[2]);
    decoded = decode_address(frame.address);
    id      = assembled_frame;
    if (id < 0 || !frames.exists(id)) begin
      id = next_frame++;
      frames[id] = blank_record(frame);
    end
    record = frames[id];
    record.sent        = frame;
    record.ambiguous   = assembled_ambiguous;
    record.first_time  = assembled_time;
    record.kind        = decoded.kind;
    record.lane        = decoded.lane;
    record.status_read = frame_served(frame) && !frame.write &&
                         (decoded.kind == REG_STATUS || decoded.kind == REG_MBIST || decoded.kind == REG_DROPS);
    value           = register_read(frame.address);
    alternate_valid = frame_served(frame) && !frame.write && unresolved_write.exists(int'(frame.address));
    if (alternate_valid)
      alternate_value = unresolved_write[int'(frame.address)];
    if (frame_served(frame) && frame.write) begin
      if (!assembled_ambiguous)
        register_write(frame);
      else if (ring_low_edges == 0 && assembled_edge >= ring_release_edge &&
               (decoded.kind == REG_SCRATCH || decoded.kind == REG_LANE)) begin
        record.write_unresolved = 1;
        unresolved_write[int'(frame.address)] = frame.data;
      end
    end
    output_frame    = station_output(frame, value);
    record.expected = output_frame;
    frames[id]      = record;
    for (int i = 0; i < 3; i++) begin
      word.due           = at - 2 + 4 + i;
      word.frame         = id;
      word.word          = i;
      word.start         = (i == 0);
      word.data          = frame_word(output_frame, i);
      word.check_data    = !(record.status_read && i > 0);
      word.has_alternate = alternate_valid && i > 0;
      word.alternate     = (i == 1) ? alternate_value[31:16] : alternate_value[15:0];
      ring_expected.push_back(word);
    end
  endfunction

  function automatic void ring_input(longint at);
    int   state;
    state = ring_state(at);
    if (state == 2) begin
      if (assembled_words > 0)
        finish_discarded(assembled_frame);
      assembled_words = 0;
      if (ring_in_valid === 1'b1 && ring_in_word == 2)
        finish_discarded(ring_in_frame);
      return;
    end
    if (ring_in_valid === 1'b1 && ring_in_start === 1'b1) begin
      if (assembled_words > 0)
        finish_discarded(assembled_frame);
      assembled_words     = 1;
      assembled[0]        = ring_in_data;
      assembled_frame     = ring_in_frame;
      assembled_edge      = at;
      assembled_time      = $realtime;
      assembled_ambiguous = (state == 1);
    end else if (ring_in_valid === 1'b1 && assembled_words > 0) begin
      assembled[assembled_words] = ring_in_data;
      assembled_words++;
      if (state == 1)
        assembled_ambiguous = 1;
      if (assembled_words == 3) begin
        frame_complete(at);
        assembled_words = 0;
      end
    end else begin
      if (assembled_words > 0)
        finish_discarded(assembled_frame);
      assembled_words = 0;
      if (ring_in_valid === 1'b1 && ring_in_word == 2 && ring_in_frame != assembled_frame)
        finish_discarded(ring_in_frame);
    end
  endfunction

  function automatic void ring_output_check(longint at);
    ring_expect_t  word;
    frame_record_t record;
    bit            uncertain;
    bit            data_good;
    if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown");
      return;
    end
    while (ring_expected.size() > 0 && ring_expected[0].due < at)
      void'(ring_expected.pop_front());
    if (ring_expected.size() > 0 && ring_expected[0].due == at) begin
      word      = ring_expected.pop_front();
      record    = frames[word.frame];
      uncertain = record.ambiguous || ring_output_uncertain(at);
      if (ring_out_valid === 1'b1) begin
        data_good = (ring_out_data === word.data) || (word.has_alternate && ring_out_data === word.alternate);
        if (record.cut)
          fail($sformatf("ring word %0d of a frame sent after its earlier words were missing", word.word));
        else if (ring_out_start !== word.start)
          fail($sformatf("ring word %0d: start %b, expected %b", word.word, ring_out_start, word.start));
        else if (word.check_data && !data_good)
          fail($sformatf("ring word %0d of frame %04h: %04h, expected %04h", word.word,
                         frame_word(record.sent, 0), ring_out_data, word.data));
        if (word.word == 1)
          record.received[31:16] = ring_out_data;
        if (word.word == 2)
          record.received[15:0] = ring_out_data;
        record.words_seen++;
      end else if (uncertain) begin
        record.cut = 1;
      end else begin
        fail($sformatf("ring word %0d of frame %04h missing", word.word, frame_word(record.sent, 0)));
        record.cut = 1;
      end
      if (word.word == 2) begin
        record.finished = 1;
        record.complete = (record.words_seen == 3);
        if (record.complete && record.status_read)
          check_status_read(record);
        if (record.write_unresolved) begin
          if (unresolved_write.exists(int'(record.sent.address)))
            unresolved_write.delete(int'(record.sent.address));
          if (record.complete)
            register_write(record.sent);
        end
      end
      frames[word.frame] = record;
    end else if (ring_out_valid === 1'b1) begin
      fail($sformatf("ring word %04h sent without a frame", ring_out_data));
    end
    if (ring_output_quiet(at) && ring_out_valid !== 1'b0)
      fail("ring_out_valid high during ring reset");
  endfunction

  // ==========================================================================
  // Background ring traffic
  // ==========================================================================

  function automatic int queue_frame(frame_t frame, int gap);
    ring_word_t    word;
    int            id;
    id         = next_frame++;
    frames[id] = blank_record(frame);
    for (int i = 0; i < 3; i++) begin
      word.valid = 1'b1;
      word.start = (i == 0);
      word.data  = frame_word(frame, i);
      word.frame = id;
      word.word  = i;
      ring_queue.push_back(word);
    end
    for (int i = 0; i < gap; i++) begin
      word.valid = 1'b0;
      word.start = 1'b0;
      word.data  = 16'(($urandom));
      word.frame = -1;
      word.word  = -1;
      ring_queue.push_back(word);
    end
    return id;
  endfunction

  function automatic frame_t make_frame(logic write, logic [9:0] address, logic [31:0] data);
    frame_t frame;
    frame.write   = write;
    frame.done    = 1'b0;
    frame.hops    = 4'd0;
    frame.address = address;
    frame.data    = data;
    return frame;
  endfunction

  function automatic void background_frame();
    frame_t frame;
    int     choice;
    choice = $urandom_range(0, 9);
    case (choice)
      0, 1:    frame = make_frame(1'b0, ADDRESS_STATUS, $urandom);
      2:       frame = make_frame(1'b0, drops_address($urandom_range(0, LANES - 1)), $urandom);
      3:       frame = make_frame(1'b0, ADDRESS_MBIST, $urandom);
      4:       frame = make_frame(1'b0, ADDRESS_ID, $urandom);
      5:       frame = make_frame(1'b1, ADDRESS_SCRATCH, $urandom);
      6:       frame = make_frame(1'b0, ADDRESS_SCRATCH, $urandom);
      7: begin
        frame = make_frame(1'b1, lane_address($urandom_range(0, LANES - 1), $urandom_range(0, 4)), $urandom);
        frame.hops = 4'($urandom_range(1, 15));
      end
      default: begin
        frame      = make_frame($urandom_range(0, 1), 10'($urandom), $urandom);
        frame.done = 1'b1;
        frame.hops = 4'($urandom);
      end
    endcase
    void'(queue_frame(frame, $urandom_range(0, 2)));
  endfunction

  // ==========================================================================
  // Core edge: checks, model and stimulus
  // ==========================================================================

  always @(posedge clk) begin : core_edge
    logic [LANES-1:0] accepted;
    bit               beat_taken;
    bit               tready_forbidden;
    drive_t           observed;
    expect_t          pulse;
    loader_step_t     step;
    knot_write_t      write;
    bit               free_edge;
    pulse_t           next_pulse;
    beat_t            next_beat;
    cycle = cycle + 1;

    // core reset
    if (rst_n === 1'b0) begin
      reset_low_edges++;
      if (reset_low_edges == 1)
        core_reset_seen();
      if (reset_low_edges == 6)
        defect_may_fail = 0;
      if (reset_low_edges == 8) begin
        judge_core = 1;
        buc_bench_pkg::lane_reset_seen = 1;
      end
    end else begin
      if (reset_low_edges > 0) begin
        core_release_edge = cycle;
        if (transfer_free < ring_cycle)
          transfer_free = ring_cycle;
        transfer_free += 4 + 8 * (5 * LANES + 1);
      end
      reset_low_edges = 0;
    end

    // memory BIST
    if (mbist_en === 1'b1 && judge_core) begin
      bist_high_edges++;
      if (bist_high_edges == 1)
        bist_started();
    end else begin
      if (bist_high_edges > 0)
        bist_ended();
      bist_high_edges = 0;
    end
    bist_active_model = (bist_high_edges >= 3) || (cycle < bist_exit_edge + BIST_EXIT + 3);
    if (cycle == bist_wipe_edge) begin
      lattice_forget();
      bist_wipe_edge = NEVER;
    end
    if (judge_core)
      bist_checks();

    // pulses
    accepted = '0;
    for (int lane = 0; lane < lane_count; lane++) begin
      if (!judge_core)
        continue;
      if ($isunknown(pulse_ready[lane]))
        fail($sformatf("pulse_ready[%0d] unknown", lane));
      if (cycle >= ready_low_from[lane] && pulse_ready[lane] !== 1'b0)
        fail($sformatf("pulse_ready[%0d] high while the lane must be idle", lane));
      if (ready_never[lane] && pulse_ready[lane] !== 1'b0)
        fail($sformatf("pulse_ready[%0d] rose, although its ARM was cancelled or followed by a DISARM", lane));
      accepted[lane] = pulse_valid[lane] && pulse_ready[lane] === 1'b1;
      if (accepted[lane]) begin
        pulse.taken       = cycle;
        pulse.x           = pulse_x[16 * lane +: 16];
        pulse.y           = pulse_y[16 * lane +: 16];
        pulse.red         = pulse_red[12 * lane +: 12];
        pulse.green       = pulse_green[12 * lane +: 12];
        pulse.blue        = pulse_blue[12 * lane +: 12];
        pulse.geometry    = lane_geometry[lane];
        pulse.previous    = geometry_previous[lane];
        pulse.either      = $realtime < geometry_settled[lane];
        pulse.since_write = $realtime - geometry_written[lane];
        pulse.gap         = last_gap[lane];
        pulse.optional    = reset_low_edges > 0;
        expected[lane].push_back(pulse);
        quiet_edges[lane] = 0;
      end else begin
        last_gap[lane] = cycle;
        quiet_edges[lane]++;
      end
    end
    if (window_open) begin
      window_cycles++;
      window_accepted += $countones(accepted);
    end

    // drive codes
    for (int lane = 0; lane < lane_count; lane++) begin
      if (!judge_core)
        continue;
      observed.red   = drive_red[12 * lane +: 12];
      observed.green = drive_green[12 * lane +: 12];
      observed.blue  = drive_blue[12 * lane +: 12];
      if ($isunknown(drive_valid[lane])) begin
        fail($sformatf("drive_valid[%0d] unknown", lane));
        continue;
      end
      while (expected[lane].size() > 0 && cycle - expected[lane][0].taken > LATENCY + 4) begin
        if (!expected[lane][0].optional)
          fail($sformatf("lane %0d: no drive code for the pulse taken at %0d", lane, expected[lane][0].taken));
        void'(expected[lane].pop_front());
      end
      while (expected[lane].size() > 0 && expected[lane][0].optional && cycle - expected[lane][0].taken > LATENCY)
        void'(expected[lane].pop_front());
      if (drive_valid[lane] === 1'b1) begin
        if ($isunknown(observed))
          fail($sformatf("lane %0d: drive code unknown", lane));
        if (expected[lane].size() == 0) begin
          fail($sformatf("lane %0d: drive_valid without a pulse", lane));
        end else begin
          pulse = expected[lane].pop_front();
          check_drive(lane, pulse, observed, cycle);
          // a drop while rst_n is low is wiped by the reset of the counters
          if (drive_ready[lane] !== 1'b1 && reset_low_edges == 0) begin
            drives_dropped++;
            overrun[lane] = 1;
            if (drops[lane] != 16'hFFFF)
              drops[lane]++;
          end
        end
      end else if (observed !== '0) begin
        fail($sformatf("lane %0d: drive code %03h %03h %03h while drive_valid is low", lane,
                       observed.red, observed.green, observed.blue));
      end
    end

    // grid loader
    beat_taken       = 0;
    tready_forbidden = (reset_low_edges >= 6) || (bist_high_edges >= 4) ||
                       (bist_exit_edge > bist_start_edge && cycle <= bist_exit_edge + BIST_SYNC + BIST_EXIT);
    if (judge_core) begin
      if ($isunknown(grid_tready))
        fail("grid_tready unknown");
      if (tready_forbidden && grid_tready !== 1'b0)
        fail("grid_tready high during core reset or memory BIST");
      beat_taken = grid_tvalid && grid_tready === 1'b1;
    end

    // BIST timing, for the record
    if (judge_core && reset_low_edges == 0 && mbist_done === 1'b1 && !done_before) begin
      if (core_release_edge > bist_start_edge)
        note($sformatf("mbist_done rose %0d cycles after the core reset ended", cycle - core_release_edge));
      else if (bist_exit_edge > bist_previous_start && bist_start_edge - bist_exit_edge < BIST_EXIT)
        note($sformatf("mbist_done rose %0d cycles after mbist_en rose and %0d after its last fall", cycle - bist_start_edge,
                       cycle - bist_exit_edge));
      else
        note($sformatf("mbist_done rose %0d cycles after mbist_en rose", cycle - bist_start_edge));
    end
    done_before = (mbist_done === 1'b1);
    if (judge_core && bist_high_edges == 0 && bist_exit_edge > bist_start_edge && reset_low_edges == 0) begin
      if (exit_done_pending && mbist_done === 1'b0) begin
        note($sformatf("mbist_done low %0d cycles after the edge that first saw mbist_en low", cycle - bist_exit_edge));
        exit_done_pending = 0;
      end
      if (exit_ready_pending && grid_tready === 1'b1) begin
        note($sformatf("grid_tready high %0d cycles after the edge that first saw mbist_en low", cycle - bist_exit_edge));
        exit_ready_pending = 0;
      end
    end

    // credit bound: a lane writes at most one knot in a cycle its banks are free
    for (int lane = 0; lane < lane_count; lane++) begin
      free_edge = accept_history[lane][8:5] != 4'b1111;
      if (free_edge && queue_bound[lane] > 0)
        queue_bound[lane]--;
    end

    if (beat_taken) begin
      if (reset_low_edges > 0) begin
        step = loader_step(loader_before_reset, grid_tdata, grid_tuser, grid_tlast);
        loader_before_reset = step.next;
        if (step.write)
          add_alternate(step.lane, step.index, grid_tdata);
      end else begin
        step   = loader_step(loader, grid_tdata, grid_tuser, grid_tlast);
        loader = step.next;
        if (step.error)
          loader_error = 1;
        if (step.write && bist_start_edge > bist_exit_edge) begin
          // taken as BIST starts: written before the march overwrites it
        end else if (step.write) begin
          write.index = step.index;
          write.value = grid_tdata;
          write.taken = cycle;
          pending[step.lane].push_back(write);
          pending_count[step.lane][step.index]++;
          queue_bound[step.lane]++;
          if (queue_bound[step.lane] > queue_bound_peak)
            queue_bound_peak = queue_bound[step.lane];
          if (queue_bound[step.lane] > 4)
            fail($sformatf("lane %0d: %0d knots taken beyond the cycles its banks were free; a credit count broke its limit of four",
                           step.lane, queue_bound[step.lane]));
        end
      end
    end

    // credits must come back to a lane without pulses
    if (judge_core && loader.state == LOADER_LOAD && grid_tvalid && grid_tready === 1'b0 && !tready_forbidden &&
        reset_low_edges == 0 && quiet_edges[loader.lane] >= 32)
      loader_stall++;
    else
      loader_stall = 0;
    if (loader_stall == 48)
      fail($sformatf("grid_tready low for 48 cycles while lane %0d is idle; credits were lost", loader.lane));

    for (int lane = 0; lane < lane_count; lane++)
      accept_history[lane] = {accept_history[lane][62:0], accepted[lane]};
    retire_knots(cycle);
    if (judge_core)
      push_history($realtime);

    // next pulses: a queued pulse is offered until taken
    for (int lane = 0; lane < lane_count; lane++) begin
      if (accepted[lane])
        from_list[lane] = 0;
      if (from_list[lane])
        continue;
      if (pulse_list[lane].size() > 0) begin
        next_pulse      = pulse_list[lane].pop_front();
        from_list[lane] = 1;
        pulse_valid[lane] <= 1'b1;
      end else if (pulse_rate[lane] > 0 && $urandom_range(0, 99) < pulse_rate[lane]) begin
        next_pulse.x     = 16'($urandom_range(int'(x_low[lane]), int'(x_high[lane])));
        next_pulse.y     = 16'($urandom_range(int'(y_low[lane]), int'(y_high[lane])));
        next_pulse.red   = 12'($urandom);
        next_pulse.green = 12'($urandom);
        next_pulse.blue  = 12'($urandom);
        pulse_valid[lane] <= 1'b1;
      end else begin
        pulse_valid[lane] <= 1'b0;
        continue;
      end
      pulse_x[16 * lane +: 16]     <= next_pulse.x;
      pulse_y[16 * lane +: 16]     <= next_pulse.y;
      pulse_red[12 * lane +: 12]   <= next_pulse.red;
      pulse_green[12 * lane +: 12] <= next_pulse.green;
      pulse_blue[12 * lane +: 12]  <= next_pulse.blue;
    end
    for (int lane = 0; lane < lane_count; lane++)
      drive_ready[lane] <= ($urandom_range(0, 99) < drive_ready_rate[lane]);

    // next beat: an offered beat stays until taken, and is withdrawn while
    // rst_n is low, as AXI4-Stream asks of a source in reset
    if (rst_n !== 1'b1) begin
      grid_tvalid <= 1'b0;
    end else if (!(grid_tvalid && !beat_taken)) begin
      if (beats.size() > 0 && $urandom_range(0, 99) >= loader_gap) begin
        next_beat = beats.pop_front();
        grid_tvalid <= 1'b1;
        grid_tdata  <= next_beat.data;
        grid_tuser  <= next_beat.user;
        grid_tlast  <= next_beat.last;
      end else begin
        grid_tvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Core events
  // ==========================================================================

  function automatic void core_reset_seen();
    for (int lane = 0; lane < lane_count; lane++) begin
      for (int i = 0; i < expected[lane].size(); i++)
        expected[lane][i].optional = 1;
      lose_pending(lane);
      armed_model[lane]  = 0;
      overrun[lane]      = 0;
      drops[lane]        = '0;
      parity_flag[lane]  = 0;
      parity_maybe[lane] = 0;
      if (ready_low_from[lane] > cycle + 6)
        ready_low_from[lane] = cycle + 6;
    end
    exit_done_pending   = 0;
    exit_ready_pending  = 0;
    loader_before_reset = loader;
    loader.state        = LOADER_SYNC;
    loader_error        = 0;
    if (bist_high_edges > 0 || cycle < bist_exit_edge + BIST_EXIT) begin
      lattice_forget();
      bist_wipe_edge = NEVER;
    end
    bist_done_seen = 0;
  endfunction

  function automatic void bist_started();
    bist_previous_start = bist_start_edge;
    defect_may_fail     = 1;
    bist_start_edge = cycle;
    bist_completed  = 0;
    bist_done_seen  = 0;
    bist_wipe_edge  = cycle + 30;
    for (int lane = 0; lane < lane_count; lane++) begin
      armed_model[lane] = 0;
      if (ready_low_from[lane] > cycle + 4)
        ready_low_from[lane] = cycle + 4;
    end
  endfunction

  function automatic void bist_ended();
    bist_exit_edge     = cycle;
    exit_done_pending  = bist_done_seen;
    exit_ready_pending = 1;
    if (bist_completed)
      lattice_zero();
  endfunction

  // Edge, counted from the one that first saw mbist_en high, at which
  // mbist_done must rise within one, or 0 where the documents fix none
  function automatic longint bist_done_due();
    if (bist_start_edge <= core_release_edge + 8)
      return 0;
    if (bist_start_edge > bist_exit_edge + BIST_SYNC + BIST_EXIT + 2)
      return BIST_DONE;

    // raised again before the retire ended: a new drain follows the retire
    if (bist_start_edge < bist_exit_edge + BIST_EXIT - 1 && bist_exit_edge > bist_previous_start + 4 &&
        bist_previous_start > core_release_edge + 8)
      return bist_exit_edge + BIST_EXIT + BIST_DONE - bist_start_edge;
    return 0;
  endfunction

  function automatic void bist_checks();
    bit     restarted;
    longint since;
    if ($isunknown(mbist_done) || $isunknown(mbist_fail))
      fail("mbist_done or mbist_fail unknown");
    if (mbist_fail === 1'b1 && defect_mask == '0)
      fail("mbist_fail set on good memories");
    if (mbist_fail === 1'b1 && defect_mask != '0 && !defect_may_fail)
      fail("mbist_fail set with no BIST run since the last core reset");
    if (mbist_done === 1'b1 && mbist_fail !== 1'b1 && defect_mask != '0 && bist_high_edges > 0 && reset_low_edges == 0 &&
        !bist_done_seen)
      fail($sformatf("mbist_done without mbist_fail, although MBIST should read %08h", defect_mask));

    // a core reset with mbist_en high starts a new run once the reset ends
    if (bist_high_edges > 0 && reset_low_edges == 0) begin
      restarted = core_release_edge >= bist_start_edge;
      since     = cycle - (restarted ? core_release_edge : bist_start_edge);
      if (mbist_done === 1'b1) begin
        if (since < BIST_WAIT + BIST_LENGTH)
          fail($sformatf("mbist_done %0d cycles after the run began, before the march could finish", since));
        else if (!restarted && bist_done_due() > 0 && !bist_done_seen && since < bist_done_due() - 1)
          fail($sformatf("mbist_done rose %0d cycles after the edge that first saw mbist_en high, not %0d within one",
                         since, bist_done_due()));
        if (!restarted && !bist_done_seen && !bist_completed)
          bist_completed = 1;
        bist_done_seen = 1;
      end else begin
        if (bist_done_seen)
          fail("mbist_done fell while mbist_en is high");
        if (!restarted && bist_done_due() > 0 && since == bist_done_due() + 1)
          fail($sformatf("mbist_done still low %0d cycles after the edge that first saw mbist_en high, due at %0d within one",
                         since, bist_done_due()));
        if (restarted && since == BIST_DONE + 8)
          fail($sformatf("mbist_done still low %0d cycles after the core reset ended", since));
        if (since == BIST_WAIT + BIST_LENGTH + 64)
          fail("mbist_done not set 64 cycles after the march should have ended");
      end
    end
    if (bist_high_edges == 0 && cycle - bist_exit_edge > BIST_SYNC + 1 && mbist_done !== 1'b0)
      fail("mbist_done high with mbist_en low");
  endfunction

  // ==========================================================================
  // Ring edge
  // ==========================================================================

  always @(posedge ring_clk) begin : ring_edge
    ring_word_t word;
    ring_cycle = ring_cycle + 1;

    if (ring_rst_n === 1'b0) begin
      ring_low_edges++;
      if (ring_low_edges == 1)
        ring_reset_seen();
      if (ring_low_edges == 6)
        judge_ring = 1;
    end else begin
      if (ring_low_edges > 0)
        ring_release_seen();
      ring_low_edges = 0;
    end

    if (judge_ring) begin
      ring_input(ring_cycle);
      ring_output_check(ring_cycle);
    end

    if (ring_queue.size() == 0 && ring_background && ring_low_edges == 0)
      background_frame();
    if (ring_queue.size() > 0) begin
      word = ring_queue.pop_front();
      ring_in_valid <= word.valid;
      ring_in_start <= word.start;
      ring_in_data  <= word.data;
      ring_in_frame <= word.frame;
      ring_in_word  <= word.word;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_start <= 1'b0;
      ring_in_frame <= -1;
      ring_in_word  <= -1;
    end
  end

  function automatic void ring_reset_seen();
    ring_reset_edge = ring_cycle;
    ring_defaults();
    transfer_free = NEVER;
  endfunction

  // The first transfer after a ring reset disarms every lane
  function automatic void ring_release_seen();
    ring_release_edge = ring_cycle;
    transfer_free     = ring_cycle + 4 + 8 * (5 * LANES + 2);
    for (int lane = 0; lane < lane_count; lane++) begin
      armed_model[lane] = 0;
      if (ready_low_from[lane] > cycle + ring_to_core(12) + 10)
        ready_low_from[lane] = cycle + ring_to_core(12) + 10;
    end
  endfunction

  // ==========================================================================
  // Test steps
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic start_up();
    for (int lane = 0; lane < lane_count; lane++) begin
      ready_low_from[lane]   = 0;
      drive_ready_rate[lane] = 100;
      x_high[lane]           = 16'hFFFF;
      y_high[lane]           = 16'hFFFF;
      lane_geometry[lane]    = default_geometry();
      for (int index = 0; index < KNOTS; index++)
        lattice[lane][index] = '0;
    end
    latency_seen  = -1;
    loader.state  = LOADER_SYNC;
    ring_defaults();
    transfer_free = 0;
    if (!steer_consistent())
      fail("model: corner steer disagrees with the knot bank map");
    #(100.0 + 3.0 * $urandom_range(0, 10) / 10.0);
    if ($urandom_range(0, 1)) begin
      ring_rst_n = 1'b1;
      #(7.3);
      rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
      #(7.3);
      ring_rst_n = 1'b1;
    end
    wait_ring(8);
  endtask

  // Every repeated step runs in the one process of the step server below, so
  // the simulator builds each step once rather than at every call in a test.
  typedef enum int {
    STEP_RING_WRITE,
    STEP_RING_READ,
    STEP_RING_DRAIN,
    STEP_STATUS,
    STEP_GEOMETRY,
    STEP_ENABLE,
    STEP_CONFIGURE,
    STEP_ARM,
    STEP_DISARM,
    STEP_CLEAR,
    STEP_LOAD,
    STEP_WAIT_LOADER,
    STEP_WAIT_PULSES,
    STEP_TRAFFIC,
    STEP_BIST_START,
    STEP_BIST_STOP,
    STEP_BIST_DONE
  } step_e;

  step_e       step_kind = STEP_RING_WRITE;
  logic [31:0] step_argument [3];
  logic [31:0] step_result = '0;
  bit          step_busy = 0;

  // frames
  task automatic do_ring_wait(int id);
    longint limit;
    limit = ring_cycle + ring_queue.size() + 200;
    while (!frames[id].finished && ring_cycle < limit)
      @(negedge ring_clk);
    if (!frames[id].finished)
      fail($sformatf("ring frame %04h never came back", frame_word(frames[id].sent, 0)));
  endtask

  task automatic do_ring_write(logic [9:0] address, logic [31:0] data);
    int id;
    @(negedge ring_clk);
    id = queue_frame(make_frame(1'b1, address, data), 0);
    do_ring_wait(id);
  endtask

  // the output check compares each answer with the model
  task automatic do_ring_read(logic [9:0] address);
    int id;
    @(negedge ring_clk);
    id = queue_frame(make_frame(1'b0, address, 32'($urandom)), 0);
    do_ring_wait(id);
    step_result = frames[id].received;
    if (!frames[id].complete)
      fail($sformatf("ring read of %03h lost", address));
  endtask

  task automatic do_ring_drain();
    longint limit;
    bit     background;
    background      = ring_background;
    ring_background = 0;
    limit = ring_cycle + ring_queue.size() + 100;
    while ((ring_queue.size() > 0 || ring_expected.size() > 0) && ring_cycle < limit)
      @(negedge ring_clk);
    if (ring_queue.size() > 0 || ring_expected.size() > 0)
      fail("ring traffic did not drain");
    ring_background = background;
  endtask

  task automatic do_read_status();
    do_ring_read(ADDRESS_STATUS);
    do_ring_read(ADDRESS_MBIST);
    for (int lane = 0; lane < lane_count; lane++)
      do_ring_read(drops_address(lane));
  endtask

  // configuration
  task automatic do_set_geometry(int lane, geometry_t geometry);
    do_ring_write(lane_address(lane, FIELD_ORIGIN_X), {16'($urandom), geometry.origin_x});
    do_ring_write(lane_address(lane, FIELD_ORIGIN_Y), {16'($urandom), geometry.origin_y});
    do_ring_write(lane_address(lane, FIELD_SCALE_X), {16'($urandom), geometry.scale_x});
    do_ring_write(lane_address(lane, FIELD_SCALE_Y), {16'($urandom), geometry.scale_y});
  endtask

  task automatic do_set_enable(logic [LANES-1:0] mask, logic value);
    for (int lane = 0; lane < lane_count; lane++)
      if (mask[lane])
        do_ring_write(lane_address(lane, FIELD_ENABLE), {31'($urandom) << 1, value});
  endtask

  task automatic do_wait_ready(logic [LANES-1:0] mask);
    longint limit;
    bit     ready;
    limit = ready_bound() + 200;
    ready = 0;
    while (!ready && cycle < limit) begin
      @(negedge clk);
      ready = 1;
      for (int lane = 0; lane < lane_count; lane++)
        if (mask[lane] && pulse_ready[lane] !== 1'b1)
          ready = 0;
    end
    if (!ready)
      fail($sformatf("pulse_ready %b never rose for lanes %b after ARM", pulse_ready, mask));
  endtask

  function automatic geometry_t unit_geometry();
    geometry_t geometry;
    geometry.origin_x = 16'h0000;
    geometry.origin_y = 16'h0000;
    geometry.scale_x  = 16'h1000;
    geometry.scale_y  = 16'h1000;
    return geometry;
  endfunction

  function automatic geometry_t random_geometry();
    geometry_t geometry;
    geometry.origin_x = 16'($urandom_range(0, 16'h1000));
    geometry.origin_y = 16'($urandom_range(0, 16'h1000));
    geometry.scale_x  = 16'($urandom_range(16'h0700, 16'h0900));
    geometry.scale_y  = 16'($urandom_range(16'h0700, 16'h0900));
    return geometry;
  endfunction

  // knots
  function automatic logic [63:0] random_knot();
    return make_knot({$urandom, $urandom});
  endfunction

  function automatic void queue_packet(int lane, int first, logic [63:0] words[$]);
    beat_t beat;
    beat.data = make_header(lane, first, words.size());
    beat.user = 1'b1;
    beat.last = 1'b0;
    beats.push_back(beat);
    foreach (words[i]) begin
      beat.data = words[i];
      beat.user = 1'b0;
      beat.last = (i == words.size() - 1);
      beats.push_back(beat);
    end
  endfunction

  function automatic void queue_beat(logic [63:0] data, logic user, logic last);
    beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    beats.push_back(beat);
  endfunction

  task automatic do_wait_loader();
    longint limit;
    limit = cycle + 8 * beats.size() + 400;
    while ((beats.size() > 0 || grid_tvalid) && cycle < limit)
      @(negedge clk);
    if (beats.size() > 0 || grid_tvalid)
      fail($sformatf("grid loader stalled with %0d beats left", beats.size()));
    wait_cycles(80);
  endtask

  // style 0 random, 1 all-zero words, 2 all-one words
  task automatic do_load_lattice(logic [LANES-1:0] mask, int style);
    logic [63:0] words[$];
    /*verilator unroll_disable*/
    for (int chunk = 0; chunk < KNOTS / 64; chunk++)
      for (int lane = 0; lane < lane_count; lane++) begin
        if (!mask[lane])
          continue;
        words.delete();
        for (int i = 0; i < 64; i++)
          words.push_back(style == 1 ? 64'h0 : style == 2 ? '1 : random_knot());
        queue_packet(lane, 64 * chunk, words);
      end
    do_wait_loader();
  endtask

  // pulses
  task automatic pulse_traffic(logic [LANES-1:0] mask, int rate);
    for (int lane = 0; lane < lane_count; lane++)
      if (mask[lane])
        pulse_rate[lane] = rate;
  endtask

  task automatic stop_pulses();
    for (int lane = 0; lane < lane_count; lane++)
      pulse_rate[lane] = 0;
    wait_cycles(LATENCY + 10);
  endtask

  function automatic void queue_pulse(int lane, logic [15:0] x, logic [15:0] y);
    pulse_t pulse;
    pulse.x     = x;
    pulse.y     = y;
    pulse.red   = 12'($urandom);
    pulse.green = 12'($urandom);
    pulse.blue  = 12'($urandom);
    pulse_list[lane].push_back(pulse);
  endfunction

  task automatic do_wait_pulses();
    longint limit;
    bit     waiting;
    limit   = cycle + 4000;
    waiting = 1;
    while (waiting && cycle < limit) begin
      @(negedge clk);
      waiting = 0;
      for (int lane = 0; lane < lane_count; lane++)
        if (pulse_list[lane].size() > 0 || from_list[lane])
          waiting = 1;
    end
    if (waiting)
      fail("queued pulses were never taken");
    wait_cycles(LATENCY + 10);
  endtask

  // Pulses in each cell of a block under the unit geometry, at a random
  // fraction; row or column 31 is reached by the clamp at fraction 1023
  function automatic void queue_cells(int lane, int row_first, int row_last, int column_first, int column_last);
    int row;
    int column;
    for (int r = row_first; r <= row_last; r++)
      for (int c = column_first; c <= column_last; c++) begin
        row    = (r > 30) ? 30 : r;
        column = (c > 30) ? 30 : c;
        queue_pulse(lane, 16'(1024 * column + ((c > 30) ? 1023 : $urandom_range(0, 1023))),
                          16'(1024 * row + ((r > 30) ? 1023 : $urandom_range(0, 1023))));
      end
  endfunction

  task automatic do_traffic(int cycles);
    logic [63:0] words[$];
    int          lane;
    pulse_traffic('1, $urandom_range(30, 100));
    for (int i = 0; i < cycles / 16; i++) begin
      words.delete();
      lane = $urandom_range(0, LANES - 1);
      for (int k = 0; k < 8; k++)
        words.push_back(random_knot());
      queue_packet(lane, $urandom_range(0, KNOTS - 8), words);
    end
    wait_cycles(cycles);
  endtask

  // resets
  task automatic core_reset(real length);
    @(negedge clk);
    #(0.1 * period + 0.3 * period * $urandom_range(0, 10) / 10.0);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // BIST
  task automatic do_bist_start();
    @(negedge clk);
    #(0.2 * period);
    mbist_en = 1'b1;
  endtask

  task automatic do_bist_stop();
    @(negedge clk);
    #(0.3 * period);
    mbist_en = 1'b0;
    wait_cycles(BIST_EXIT + 20);
  endtask

  task automatic do_bist_wait_done();
    longint limit;
    limit = cycle + BIST_WAIT + BIST_LENGTH + 200;
    while (mbist_done !== 1'b1 && cycle < limit)
      @(negedge clk);
    if (mbist_done !== 1'b1)
      fail("mbist_done never rose");
  endtask

  // ==========================================================================
  // Step server
  // ==========================================================================

  task automatic run_step(step_e kind, logic [31:0] first = '0, logic [31:0] second = '0, logic [31:0] third = '0);
    step_kind        = kind;
    step_argument[0] = first;
    step_argument[1] = second;
    step_argument[2] = third;
    step_busy        = 1;
    wait (!step_busy);
  endtask

  always begin : step_server
    wait (step_busy);
    case (step_kind)
      STEP_RING_WRITE:  do_ring_write(step_argument[0][9:0], step_argument[1]);
      STEP_RING_READ:   do_ring_read(step_argument[0][9:0]);
      STEP_RING_DRAIN:  do_ring_drain();
      STEP_STATUS:      do_read_status();
      STEP_GEOMETRY:    do_set_geometry(int'(step_argument[0]), {step_argument[1], step_argument[2]});
      STEP_ENABLE:      do_set_enable(step_argument[0][LANES-1:0], step_argument[1][0]);
      STEP_CONFIGURE: begin
        for (int lane = 0; lane < lane_count; lane++)
          if (step_argument[0][lane])
            do_set_geometry(lane, step_argument[1][0] ? unit_geometry() : random_geometry());
        do_set_enable(step_argument[0][LANES-1:0], 1'b1);
      end
      STEP_ARM: begin
        do_ring_write(ADDRESS_ARM, {24'h0, step_argument[0][7:0]});
        do_wait_ready(step_argument[0][LANES-1:0]);
      end
      STEP_DISARM: begin
        do_ring_write(ADDRESS_DISARM, {24'h0, step_argument[0][7:0]});
        wait_cycles(int'(ready_bound() - cycle) + 70);
      end
      STEP_CLEAR: begin
        do_ring_write(ADDRESS_CLEAR, {23'h0, step_argument[1][0], step_argument[0][7:0]});
        wait_ring(40);
      end
      STEP_LOAD:        do_load_lattice(step_argument[0][LANES-1:0], int'(step_argument[1]));
      STEP_WAIT_LOADER: do_wait_loader();
      STEP_WAIT_PULSES: do_wait_pulses();
      STEP_TRAFFIC:     do_traffic(int'(step_argument[0]));
      STEP_BIST_START:  do_bist_start();
      STEP_BIST_STOP:   do_bist_stop();
      STEP_BIST_DONE:   do_bist_wait_done();
      default:          fail("unknown step");
    endcase
    step_busy = 0;
  end

  task automatic ring_write(logic [9:0] address, logic [31:0] data);
    run_step(STEP_RING_WRITE, 32'(address), data);
  endtask

  task automatic ring_read(logic [9:0] address, output logic [31:0] value);
    run_step(STEP_RING_READ, 32'(address));
    value = step_result;
  endtask

  task automatic ring_probe(logic [9:0] address);
    run_step(STEP_RING_READ, 32'(address));
  endtask

  task automatic ring_drain();
    run_step(STEP_RING_DRAIN);
  endtask

  task automatic read_status_registers();
    run_step(STEP_STATUS);
  endtask

  task automatic set_geometry(int lane, geometry_t geometry);
    run_step(STEP_GEOMETRY, 32'(lane), geometry[63:32], geometry[31:0]);
  endtask

  task automatic set_enable(logic [LANES-1:0] mask, logic value);
    run_step(STEP_ENABLE, 32'(mask), 32'(value));
  endtask

  task automatic configure(logic [LANES-1:0] mask, bit unit);
    run_step(STEP_CONFIGURE, 32'(mask), 32'(unit));
  endtask

  task automatic arm(logic [LANES-1:0] mask);
    run_step(STEP_ARM, 32'(mask));
  endtask

  task automatic disarm(logic [LANES-1:0] mask);
    run_step(STEP_DISARM, 32'(mask));
  endtask

  task automatic clear_flags(logic [LANES-1:0] mask, logic loader_flag);
    run_step(STEP_CLEAR, 32'(mask), 32'(loader_flag));
  endtask

  task automatic load_lattice(logic [LANES-1:0] mask, int style);
    run_step(STEP_LOAD, 32'(mask), 32'(style));
  endtask

  task automatic wait_loader();
    run_step(STEP_WAIT_LOADER);
  endtask

  task automatic wait_pulses();
    run_step(STEP_WAIT_PULSES);
  endtask

  task automatic traffic_for(int cycles);
    run_step(STEP_TRAFFIC, 32'(cycles));
  endtask

  task automatic bist_start();
    run_step(STEP_BIST_START);
  endtask

  task automatic bist_stop();
    run_step(STEP_BIST_STOP);
  endtask

  task automatic bist_wait_done();
    run_step(STEP_BIST_DONE);
  endtask

  task automatic pulse_cells(int lane, int row_first, int row_last, int column_first, int column_last);
    queue_cells(lane, row_first, row_last, column_first, column_last);
  endtask

  // ==========================================================================
  // Sequence server
  // ==========================================================================

  // The sequences below run in a process of their own rather than in the
  // tests, which keeps the main process small enough to compile quickly.
  typedef enum int {
    SEQUENCE_COPY_LATENCY,
    SEQUENCE_ARM_CANCEL,
    SEQUENCE_ARM_DISARM,
    SEQUENCE_BIST_PHASES
  } sequence_e;

  sequence_e sequence_kind = SEQUENCE_COPY_LATENCY;
  bit        sequence_busy = 0;

  task automatic run_sequence(sequence_e kind);
    sequence_kind = kind;
    sequence_busy = 1;
    wait (!sequence_busy);
  endtask

  // ORIGIN_X of a running lane rewritten with no copy in flight
  task automatic copy_latency_trials();
    x_low[0]  = 16'h2000;
    x_high[0] = 16'h5FFF;
    y_high[0] = 16'h7BFF;
    pulse_traffic(8'h01, 100);
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 12; trial++) begin
      wait_ring(9 + trial);
      copy_old_latest[0]   = -1.0;
      copy_new_earliest[0] = -1.0;
      ring_write(lane_address(0, FIELD_ORIGIN_X), (trial % 2 == 0) ? 32'h0000_2000 : 32'h0000_0000);
      wait_ring(4);
      note($sformatf("ORIGIN_X copy: last pulse on the old value taken %0.1f ns, first on the new %0.1f ns after the last word",
                     copy_old_latest[0], copy_new_earliest[0]));
    end
    stop_pulses();
    x_low[0]  = 16'h0000;
    x_high[0] = 16'hFFFF;
    y_high[0] = 16'hFFFF;
  endtask

  // An ARM held behind forty pending copies, then a DISARM of the same lane,
  // which cancels the ARM, so pulse_ready never rises
  task automatic arm_cancel_trials();
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 2; trial++) begin
      disarm('1);
      ring_drain();
      pulse_traffic(8'h01, 100);
      ready_never[0] = 1'b1;
      @(negedge ring_clk);
      for (int lane = 0; lane < lane_count; lane++)
        for (int field = 0; field < 5; field++)
          void'(queue_frame(make_frame(1'b1, lane_address(lane, field), field == FIELD_ENABLE ? 32'h1 :
                                       {16'($urandom), 16'($urandom_range(16'h0700, 16'h0900))}), 0));
      void'(queue_frame(make_frame(1'b1, ADDRESS_ARM, 32'h0000_0001), trial));
      void'(queue_frame(make_frame(1'b1, ADDRESS_DISARM, 32'h0000_0001), 0));
      ring_drain();
      wait_cycles(int'(ready_bound() - cycle) + 400);
      check_armed(0, 1'b0);
      ready_never[0] = 1'b0;
      arm(8'h01);
      wait_ring(20);
      check_armed(0, 1'b1);
      stop_pulses();
    end
  endtask

  // ARM then DISARM with nothing pending
  task automatic arm_disarm_trials();
    disarm(8'h01);
    /*verilator unroll_disable*/
    for (int gap = 0; gap < 4; gap++) begin
      pulse_traffic(8'h01, 100);
      wait_ring(10);
      @(negedge ring_clk);
      void'(queue_frame(make_frame(1'b1, ADDRESS_ARM, 32'h0000_0001), gap));
      void'(queue_frame(make_frame(1'b1, ADDRESS_DISARM, 32'h0000_0001), 0));
      ring_drain();
      wait_cycles(int'(ready_bound() - cycle) + 100);
      ready_never[0] = 1'b1;
      wait_cycles(200);
      check_armed(0, 1'b0);
      ready_never[0] = 1'b0;
      stop_pulses();
    end
  endtask

  // Stops, restarts and core resets in the drain, the march and the result
  // collection. Each restart begins with a new drain.
  task automatic bist_phase_trials();
    int phase_offsets [3] = '{30, 1000, 2632};
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      bist_start();
      wait_cycles(phase_offsets[i]);
      @(negedge clk);
      #(0.3 * period);
      mbist_en = 1'b0;
      wait_cycles(2 + i);
      bist_start();
      wait_cycles(40);
      bist_wait_done();
      bist_stop();

      bist_start();
      wait_cycles(phase_offsets[i]);
      core_reset(RESET_MIN);
      wait_cycles(20);
      bist_wait_done();
      @(negedge clk);
      #(0.3 * period);
      mbist_en = 1'b0;
      wait_cycles(4 + i);
      core_reset(RESET_MIN);
      wait_cycles(40);

      fork
        core_reset(RESET_MIN);
        begin
          wait_cycles(10 + i);
          bist_start();
        end
      join
      wait_cycles(40);
      bist_wait_done();
      bist_stop();
    end
  endtask

  always begin : sequence_server
    wait (sequence_busy);
    case (sequence_kind)
      SEQUENCE_COPY_LATENCY: copy_latency_trials();
      SEQUENCE_ARM_CANCEL:   arm_cancel_trials();
      SEQUENCE_ARM_DISARM:   arm_disarm_trials();
      default:               bist_phase_trials();
    endcase
    sequence_busy = 0;
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    real    start_time;
    configure('1, 0);
    load_lattice('1, 0);
    arm('1);
    pulse_traffic('1, 100);
    wait_cycles(100);
    start_time  = $realtime;
    window_open = 1;
    wait_cycles(4000);
    window_open = 0;
    $display("FIGURE steady_start_ns %0.1f", start_time);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    stop_pulses();
    $display("FIGURE pulses_per_lane_cycle %0.4f", real'(window_accepted) / real'(LANES * window_cycles));
    $display("FIGURE latency_cycles %0d", latency_seen);
    if (window_accepted != LANES * window_cycles)
      fail($sformatf("%0d pulses taken in %0d lane-cycles", window_accepted, LANES * window_cycles));
    read_status_registers();
  endtask

  task automatic test_ring();
    logic [9:0]  unmapped [14] = '{10'h002, 10'h003, 10'h007, 10'h00A, 10'h00F, 10'h018, 10'h01F, 10'h0FF,
                                   10'h105, 10'h10F, 10'h180, 10'h1F4, 10'h200, 10'h3FF};
    frame_t      frame;
    configure('1, 1);

    // identity, scratch, command and unmapped reads
    ring_probe(ADDRESS_ID);
    ring_probe(ADDRESS_SCRATCH);
    ring_write(ADDRESS_SCRATCH, $urandom);
    ring_probe(ADDRESS_SCRATCH);
    ring_write(ADDRESS_ID, $urandom);
    ring_probe(ADDRESS_ID);
    foreach (unmapped[i]) begin
      ring_write(unmapped[i], $urandom);
      ring_probe(unmapped[i]);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 24; i++) begin
      logic [9:0] address;
      address = 10'($urandom);
      ring_write(address, $urandom);
      ring_probe(address);
    end
    ring_probe(ADDRESS_ARM);
    ring_probe(ADDRESS_DISARM);
    ring_probe(ADDRESS_CLEAR);

    // lane registers with junk in the upper bits
    for (int lane = 0; lane < lane_count; lane++)
      for (int field = 0; field < 5; field++)
        ring_write(lane_address(lane, field), $urandom);
    for (int lane = 0; lane < lane_count; lane++)
      for (int field = 0; field < 5; field++)
        ring_probe(lane_address(lane, field));

    // forwarded and done frames, back to back and with gaps
    @(negedge ring_clk);
    /*verilator unroll_disable*/
    for (int i = 0; i < 40; i++) begin
      frame      = make_frame($urandom_range(0, 1), 10'($urandom_range(0, 3)) == 0 ? ADDRESS_SCRATCH :
                              lane_address($urandom_range(0, LANES - 1), $urandom_range(0, 4)), $urandom);
      frame.hops = 4'($urandom_range(0, 15));
      frame.done = ($urandom_range(0, 2) == 0);
      void'(queue_frame(frame, $urandom_range(0, 1) ? 0 : $urandom_range(1, 4)));
    end
    ring_drain();

    // cut frames, stray words and restarts are never forwarded
    /*verilator unroll_disable*/
    for (int i = 0; i < 30; i++) begin
      ring_word_t word;
      int         kind;
      @(negedge ring_clk);
      kind = $urandom_range(0, 3);
      frame = make_frame(1'b1, ADDRESS_SCRATCH, $urandom);
      word.frame = -1;
      word.word  = -1;
      case (kind)
        0: begin
          word.valid = 1'b1; word.start = 1'b1; word.data = frame_word(frame, 0); ring_queue.push_back(word);
          word.start = 1'b0; word.data = frame_word(frame, 1); ring_queue.push_back(word);
          word.valid = 1'b0; ring_queue.push_back(word);
          word.valid = 1'b1; word.data = frame_word(frame, 2); ring_queue.push_back(word);
        end
        1: begin
          word.valid = 1'b1; word.start = 1'b1; word.data = frame_word(frame, 0); ring_queue.push_back(word);
          word.start = 1'b0; word.data = frame_word(frame, 1); ring_queue.push_back(word);
        end
        2: begin
          word.valid = 1'b1; word.start = 1'b0; word.data = 16'($urandom); ring_queue.push_back(word);
          ring_queue.push_back(word);
          word.data = 16'($urandom);
          ring_queue.push_back(word);
        end
        default: begin
          word.valid = 1'b1; word.start = 1'b1; word.data = frame_word(frame, 0); ring_queue.push_back(word);
        end
      endcase
      void'(queue_frame(make_frame(1'b0, ADDRESS_SCRATCH, $urandom), $urandom_range(0, 2)));
      ring_drain();
    end
    ring_probe(ADDRESS_SCRATCH);

    // loader traffic with the ring busy
    ring_background = 1;
    configure('1, 1);
    load_lattice('1, 0);
    arm('1);
    for (int lane = 0; lane < lane_count; lane++)
      pulse_cells(lane, 0, 31, 0, 31);
    wait_pulses();
    ring_background = 0;
    ring_drain();
    read_status_registers();

    run_sequence(SEQUENCE_COPY_LATENCY);
    run_sequence(SEQUENCE_ARM_CANCEL);
    run_sequence(SEQUENCE_ARM_DISARM);
  endtask

  // STATUS.armed of one lane, read once every copy has settled
  task automatic check_armed(int lane, logic armed);
    logic [31:0] value;
    ring_read(ADDRESS_STATUS, value);
    if (value[1] !== 1'b1 || value[8 + lane] !== armed)
      fail($sformatf("STATUS %08h: lane %0d armed bit should read %b", value, lane, armed));
  endtask

  // Returns just after the ring edge at which the driver puts word `word` of
  // a frame on the pins, so that the next edge takes it
  task automatic wait_ring_word(int word);
    longint limit;
    limit = ring_cycle + 200;
    do begin
      @(posedge ring_clk);
      #(1.0);
    end while (!(ring_in_valid === 1'b1 && ring_in_frame >= 0 && ring_in_word == word) && ring_cycle < limit);
    if (ring_cycle >= limit)
      fail($sformatf("no frame word %0d to place a ring reset in", word));
  endtask

  task automatic test_ring_frames();
    frame_t frame;
    int     assert_word;
    int     release_word;
    int     back_to_back;
    configure('1, 1);
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 18; trial++) begin
      assert_word  = trial % 3;
      release_word = (trial / 3) % 3;
      back_to_back = trial / 9;
      ring_write(ADDRESS_SCRATCH, $urandom);
      ring_write(lane_address(trial % LANES, FIELD_SCALE_X), $urandom);

      // a stream of frames with the reset placed in the chosen words
      @(negedge ring_clk);
      /*verilator unroll_disable*/
      for (int i = 0; i < 24; i++) begin
        case ($urandom_range(0, 3))
          0:       frame = make_frame(1'b1, ADDRESS_SCRATCH, $urandom);
          1:       frame = make_frame(1'b0, ADDRESS_ID, $urandom);
          2:       frame = make_frame(1'b1, lane_address($urandom_range(0, LANES - 1), FIELD_ORIGIN_Y), $urandom);
          default: begin
            frame      = make_frame(1'b0, ADDRESS_SCRATCH, $urandom);
            frame.hops = 4'($urandom_range(0, 2));
          end
        endcase
        void'(queue_frame(frame, back_to_back ? 0 : $urandom_range(1, 3)));
      end
      wait_ring($urandom_range(2, 8));
      wait_ring_word(assert_word);
      ring_rst_n = 1'b0;
      wait_ring(4 + $urandom_range(0, 3));
      wait_ring_word(release_word);
      ring_rst_n = 1'b1;
      ring_drain();

      // later frames and the register contents
      ring_probe(ADDRESS_ID);
      ring_probe(ADDRESS_SCRATCH);
      for (int lane = 0; lane < lane_count; lane++)
        ring_probe(lane_address(lane, FIELD_SCALE_X));
      ring_write(ADDRESS_SCRATCH, $urandom);
      ring_probe(ADDRESS_SCRATCH);
      for (int i = 0; i < 6; i++) begin
        frame      = make_frame($urandom_range(0, 1), ADDRESS_SCRATCH, $urandom);
        frame.hops = 4'($urandom_range(0, 1));
        void'(queue_frame(frame, back_to_back ? 0 : 1));
      end
      ring_drain();
    end

    // the lanes run on the defaults after the last reset
    set_enable('1, 1'b1);
    load_lattice('1, 0);
    arm('1);
    for (int lane = 0; lane < lane_count; lane++)
      pulse_cells(lane, 0, 15, 0, 15);
    wait_pulses();
  endtask


  task automatic test_core_reset();
    logic [63:0] words[$];
    int          target;
    int          first;
    ring_background = 1;
    configure('1, 0);
    load_lattice('1, 0);
    arm('1);

    // core reset alone at its minimum length in mid-traffic
    for (int trial = 0; trial < 3; trial++) begin
      for (int lane = 0; lane < lane_count; lane++)
        drive_ready_rate[lane] = 80;
      traffic_for($urandom_range(300, 900));

      // an access in the first cycle after the reset ends: the header is
      // offered at the first edge that sees rst_n high
      target = $urandom_range(0, LANES - 1);
      first  = 64 * $urandom_range(0, 15);
      @(negedge clk);
      #(0.1 * period + 0.3 * period * $urandom_range(0, 10) / 10.0);
      rst_n = 1'b0;
      #(RESET_MIN);
      beats.delete();
      words.delete();
      for (int k = 0; k < 64; k++)
        words.push_back(random_knot());
      queue_packet(target, first, words);
      rst_n = 1'b1;
      wait_cycles(300);
      stop_pulses();
      wait_loader();
      for (int lane = 0; lane < lane_count; lane++)
        drive_ready_rate[lane] = 100;

      // lanes stay disarmed through the copy of every register
      wait_cycles(int'(ready_bound() - cycle) + 500);
      read_status_registers();
      arm('1);
      pulse_cells(target, first / 32, first / 32 + 2, 0, 31);
      wait_pulses();
      pulse_traffic('1, 100);
      wait_cycles(200);
      stop_pulses();
    end

    // STATUS reads placed across the start and the end of a core reset
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 8; offset++) begin
      ring_drain();
      @(negedge ring_clk);
      for (int i = 0; i < 6; i++)
        void'(queue_frame(make_frame(1'b0, ADDRESS_STATUS, $urandom), 0));
      wait_ring(offset);
      #(1.0 + $urandom_range(0, 80) / 10.0);
      rst_n = 1'b0;
      #(RESET_MIN);
      rst_n = 1'b1;
      ring_drain();
      wait_cycles(int'(ready_bound() - cycle) + 100);
      arm('1);
    end

    // STATUS during a long core reset
    for (int lane = 0; lane < lane_count; lane++)
      drive_ready_rate[lane] = 50;
    pulse_traffic('1, 100);
    wait_cycles(300);
    stop_pulses();
    for (int lane = 0; lane < lane_count; lane++)
      drive_ready_rate[lane] = 100;
    read_status_registers();
    fork
      core_reset(2000.0);
      begin
        wait_ring(30);
        for (int i = 0; i < 4; i++)
          read_status_registers();
      end
    join
    wait_ring(40);
    read_status_registers();

    // BIST, then a core reset alone: the lanes stay disarmed
    load_lattice('1, 0);
    arm('1);
    pulse_traffic('1, 100);
    wait_cycles(100);
    bist_start();
    bist_wait_done();
    stop_pulses();
    bist_stop();
    core_reset(RESET_MIN);
    wait_cycles(int'(ready_bound() - cycle) + 1000);
    read_status_registers();
    load_lattice('1, 0);
    arm('1);
    pulse_traffic('1, 100);
    wait_cycles(200);
    stop_pulses();
    ring_background = 0;
    ring_drain();
  endtask

  task automatic test_ring_reset();
    frame_t      frame;
    configure('1, 0);
    load_lattice('1, 0);
    arm('1);
    for (int trial = 0; trial < 3; trial++) begin
      ring_background = 1;
      traffic_for($urandom_range(200, 600));

      // ring reset alone at its minimum length, lanes still taking pulses
      ring_background = 0;
      @(negedge ring_clk);
      #(1.0 + $urandom_range(0, 30) / 10.0);
      ring_rst_n = 1'b0;
      ring_queue.delete();
      #(RESET_MIN);
      // an access in the first ring cycle after the reset ends: the frame
      // is on the pins before the first edge that sees the reset released
      @(negedge ring_clk);
      ring_queue.delete();
      frame = make_frame(1'b1, ADDRESS_SCRATCH, $urandom);
      void'(queue_frame(frame, 0));
      @(posedge ring_clk);
      #(1.0);
      ring_rst_n = 1'b1;
      ring_background = 1;
      wait_cycles(600);
      stop_pulses();
      beats.delete();
      wait_loader();
      ring_background = 0;
      ring_drain();
      wait_cycles(int'(ready_bound() - cycle) + 200);

      // registers hold their defaults
      for (int lane = 0; lane < lane_count; lane++)
        for (int field = 0; field < 5; field++)
          ring_probe(lane_address(lane, field));
      ring_probe(ADDRESS_SCRATCH);
      read_status_registers();

      // lanes run on the defaults once enabled and armed again
      set_enable('1, 1'b1);
      load_lattice('1, 0);
      arm('1);
      pulse_traffic('1, 100);
      wait_cycles(300);
      stop_pulses();
      configure('1, 0);
      arm('1);
    end
  endtask

  task automatic test_reset_sweep();
    int          kind;
    int          offset;
    logic [63:0] words[$];
    configure('1, 1);
    load_lattice('1, 0);
    arm('1);
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 30; trial++) begin
      kind   = trial / 10;
      offset = trial % 10;

      // random traffic on lanes 1 to 7, lane 0 disarmed
      disarm(8'h01);
      pulse_traffic(8'hFE, $urandom_range(20, 100));
      wait_cycles($urandom_range(50, 200));

      // a register copy and an ARM, cut by the resets in ring cycle offset
      @(negedge ring_clk);
      void'(queue_frame(make_frame(1'b1, lane_address(0, FIELD_SCALE_X), {16'($urandom), 16'($urandom_range(16'h0C00, 16'h1400))}), 0));
      void'(queue_frame(make_frame(1'b1, ADDRESS_ARM, 32'h0000_00FE), 0));
      wait_ring(3 + offset);
      #(1.0 + $urandom_range(0, 30) / 10.0);
      if (kind == 0 || kind == 2)
        rst_n = 1'b0;
      if (kind == 1 || kind == 2)
        ring_rst_n = 1'b0;
      #(RESET_MIN + $urandom_range(0, 10) / 10.0);
      if (kind == 2 && $urandom_range(0, 1)) begin
        ring_rst_n = 1'b1;
        #($urandom_range(0, 200) / 10.0);
      end
      rst_n      = 1'b1;
      ring_rst_n = 1'b1;
      stop_pulses();
      ring_drain();

      // lane 0 must run on the ring registers once armed again
      ring_write(lane_address(0, FIELD_ENABLE), 1);
      for (int lane = 1; lane < lane_count; lane++)
        ring_write(lane_address(lane, FIELD_ENABLE), 1);
      arm('1);
      /*verilator unroll_disable*/
      for (int i = 0; i < 40; i++)
        queue_pulse(0, 16'($urandom), 16'($urandom));
      wait_pulses();
    end
  endtask

  task automatic test_mbist();
    logic [63:0] words[$];
    configure('1, 1);
    load_lattice('1, 0);
    arm('1);

    // BIST raised in mid-traffic and mid-load
    pulse_traffic('1, 100);
    for (int lane = 0; lane < lane_count; lane++) begin
      words.delete();
      /*verilator unroll_disable*/
      for (int k = 0; k < 48; k++)
        words.push_back(random_knot());
      queue_packet(lane, 32 * 20, words);
    end
    wait_cycles(30);
    stop_pulses();
    pulse_traffic('1, 100);
    loader_gap = 70;
    wait_cycles(20);
    bist_start();
    wait_cycles(200);
    ring_write(ADDRESS_ARM, 32'h0000_00FF);
    read_status_registers();
    bist_wait_done();
    wait_ring(30);
    read_status_registers();
    stop_pulses();
    bist_stop();
    wait_loader();
    loader_gap = 0;

    // lanes stay disarmed, and read all-zero knots once armed
    wait_cycles(1000);
    read_status_registers();
    arm('1);
    for (int lane = 0; lane < lane_count; lane++) begin
      pulse_cells(lane, 0, 3, 0, 3);
      pulse_cells(lane, 20, 22, 0, 30);
    end
    wait_pulses();
    read_status_registers();
    clear_flags('1, 1'b1);
    read_status_registers();

    // all-one knots
    disarm('1);
    load_lattice(8'h0F, 2);
    load_lattice(8'hF0, 0);
    arm('1);
    for (int lane = 0; lane < lane_count; lane++)
      pulse_cells(lane, 0, 31, 0, 31);
    wait_pulses();
    read_status_registers();
    clear_flags('1, 1'b1);

    // BIST dropped in mid-march, and dropped during its wait
    pulse_traffic('1, 100);
    bist_start();
    wait_cycles(1200);
    stop_pulses();
    bist_stop();
    read_status_registers();
    pulse_traffic('1, 0);
    load_lattice('1, 0);
    arm('1);
    pulse_traffic('1, 100);
    wait_cycles(300);
    bist_start();
    wait_cycles(20);
    bist_stop();
    stop_pulses();
    wait_cycles(500);
    load_lattice('1, 0);
    arm('1);
    pulse_traffic('1, 100);
    wait_cycles(200);
    stop_pulses();
    read_status_registers();

    run_sequence(SEQUENCE_BIST_PHASES);
    load_lattice('1, 0);
    arm('1);
    pulse_traffic('1, 100);
    wait_cycles(200);
    stop_pulses();
    read_status_registers();
  endtask

  task automatic test_overrun();
    logic [63:0] words[$];
    configure('1, 1);
    load_lattice('1, 0);
    arm('1);

    // random serializer stalls
    for (int lane = 0; lane < 4; lane++)
      drive_ready_rate[lane] = 50;
    pulse_traffic('1, 70);
    wait_cycles(2000);
    stop_pulses();
    wait_ring(30);
    read_status_registers();
    clear_flags(8'h03, 1'b0);
    read_status_registers();

    // a drop counter stepping every cycle
    drive_ready_rate[2] = 0;
    pulse_traffic(8'h04, 100);
    wait_cycles(200);
    /*verilator unroll_disable*/
    for (int i = 0; i < 24; i++)
      ring_probe(drops_address(2));
    read_status_registers();

    // counters hold at 65535
    for (int lane = 0; lane < lane_count; lane++)
      drive_ready_rate[lane] = 0;
    pulse_traffic('1, 100);
    wait_cycles(65536 + 100);
    for (int i = 0; i < 4; i++)
      read_status_registers();
    stop_pulses();
    for (int lane = 0; lane < lane_count; lane++)
      drive_ready_rate[lane] = 100;
    clear_flags('1, 1'b0);
    read_status_registers();

    // knot parity errors set the flag and pulses still go through
    disarm('1);
    for (int lane = 0; lane < lane_count; lane++) begin
      words.delete();
      for (int k = 0; k < 4; k++)
        words.push_back(random_knot() ^ (64'h1 << $urandom_range(0, 63)));
      queue_packet(lane, 32 * (2 * lane + 1) + 2 * lane, words);
    end
    wait_loader();
    arm('1);
    for (int lane = 0; lane < lane_count; lane++)
      pulse_cells(lane, 2 * lane, 2 * lane + 1, 2 * lane, 2 * lane + 4);
    wait_pulses();
    read_status_registers();
    clear_flags('1, 1'b0);
    read_status_registers();
  endtask

  // x values where an axis reaches or passes an edge of the lattice
  logic [15:0] positions[$];

  function automatic void edge_positions(logic [15:0] origin, logic [15:0] scale);
    longint value;
    longint previous;
    positions.delete();
    positions.push_back(16'h0000);
    positions.push_back(16'hFFFF);
    positions.push_back(origin);
    positions.push_back(origin - 16'd1);
    positions.push_back(origin + 16'd1);
    previous = axis_unclamped(16'h0000, origin, scale);
    for (int x = 1; x < 65536; x++) begin
      value = axis_unclamped(16'(x), origin, scale);
      if ((previous < 0) != (value < 0) || (previous <= COORD_LIMIT) != (value <= COORD_LIMIT) ||
          (previous < 30 * 1024) != (value < 30 * 1024) || (previous < 1024) != (value < 1024)) begin
        positions.push_back(16'(x - 1));
        positions.push_back(16'(x));
        if (x < 65535)
          positions.push_back(16'(x + 1));
      end
      previous = value;
    end
  endfunction

  task automatic test_clamp();
    geometry_t   geometry [LANES];
    logic [15:0] x_positions[$];
    logic [15:0] y_positions[$];
    logic [63:0] words[$];
    geometry[0] = '{origin_x: 16'($urandom), origin_y: 16'($urandom), scale_x: 16'h0000, scale_y: 16'h0000};
    geometry[1] = '{origin_x: 16'h8000, origin_y: 16'h8000, scale_x: 16'hFFFF, scale_y: 16'hFFFF};
    geometry[2] = '{origin_x: 16'h0000, origin_y: 16'h0000, scale_x: 16'h1000, scale_y: 16'h1000};
    geometry[3] = '{origin_x: 16'hFFFF, origin_y: 16'hFFFF, scale_x: 16'hFFFF, scale_y: 16'hFFFF};
    geometry[4] = '{origin_x: 16'h0000, origin_y: 16'h0000, scale_x: 16'h0001, scale_y: 16'h0001};
    geometry[5] = '{origin_x: 16'h1000, origin_y: 16'h0800, scale_x: 16'h8000, scale_y: 16'h4000};
    geometry[6] = '{origin_x: 16'h0000, origin_y: 16'h0000, scale_x: 16'h0800, scale_y: 16'hFFFF};
    geometry[7] = '{origin_x: 16'h0000, origin_y: 16'hFFFF, scale_x: 16'hFFFF, scale_y: 16'h0000};
    for (int lane = 0; lane < lane_count; lane++)
      set_geometry(lane, geometry[lane]);
    set_enable('1, 1'b1);
    load_lattice('1, 0);
    arm('1);

    // every pair of edge positions on both axes
    for (int lane = 0; lane < lane_count; lane++) begin
      edge_positions(geometry[lane].origin_x, geometry[lane].scale_x);
      x_positions = positions;
      edge_positions(geometry[lane].origin_y, geometry[lane].scale_y);
      y_positions = positions;
      foreach (x_positions[i])
        foreach (y_positions[j])
          queue_pulse(lane, x_positions[i], y_positions[j]);
    end
    wait_pulses();

    // random positions across the whole input range
    pulse_traffic('1, 100);
    wait_cycles(1000);
    stop_pulses();
    read_status_registers();

    // all-zero and all-one knots at the lattice edges
    disarm('1);
    for (int lane = 0; lane < lane_count; lane++)
      set_geometry(lane, unit_geometry());
    words.delete();
    /*verilator unroll_disable*/
    for (int k = 0; k < 32; k++)
      words.push_back((k % 2) ? '1 : '0);
    queue_packet(2, 32 * 31, words);
    queue_packet(3, 0, words);
    wait_loader();
    arm('1);
    for (int lane = 0; lane < lane_count; lane++) begin
      pulse_cells(lane, 0, 1, 0, 31);
      pulse_cells(lane, 30, 31, 0, 31);
    end
    wait_pulses();
    read_status_registers();
    clear_flags('1, 1'b0);
    read_status_registers();
  endtask

  task automatic test_load_stream();
    logic [63:0] words[$];
    int          first;
    configure('1, 1);
    load_lattice('1, 0);
    arm('1);
    for (int trial = 0; trial < lane_count; trial++) begin
      // a lane loaded while it takes a pulse every cycle
      pulse_traffic(8'h01 << trial, 100);
      pulse_traffic(~(8'h01 << trial), $urandom_range(0, 100));
      wait_cycles(40);
      words.delete();
      first = 32 * $urandom_range(0, 28);
      /*verilator unroll_disable*/
      for (int k = 0; k < 96; k++)
        words.push_back(random_knot());
      queue_packet(trial, first, words);
      wait_cycles(400);

      // pulses with gaps let the knots in a few at a time
      pulse_traffic(8'h01 << trial, 90);
      wait_cycles(300);
      stop_pulses();
      wait_loader();

      // the effect of every knot
      pulse_cells(trial, first / 32, first / 32 + 3, 0, 31);
      wait_pulses();
    end
    read_status_registers();
  endtask

  task automatic test_loader_errors();
    logic [63:0] words[$];
    logic [63:0] header;
    configure('1, 1);
    load_lattice('1, 0);
    arm('1);

    for (int round = 0; round < 2; round++) begin
      // a good packet
      words.delete();
      for (int k = 0; k < 8; k++)
        words.push_back(random_knot());
      queue_packet(0, 40, words);

      // bad lane, zero count, overlong count, reserved bits
      queue_packet(8 + round, 64, words);
      header = make_header(1, 200, 0);
      queue_beat(header, 1'b1, 1'b0);
      queue_beat(random_knot(), 1'b0, 1'b0);
      queue_beat(random_knot(), 1'b0, 1'b1);
      header = make_header(1, 1020, 8);
      queue_beat(header, 1'b1, 1'b0);
      for (int k = 0; k < 8; k++)
        queue_beat(random_knot(), 1'b0, k == 7);
      header = make_header(1, 300, 4) | (64'h1 << $urandom_range(25, 63));
      queue_beat(header, 1'b1, 1'b0);
      for (int k = 0; k < 4; k++)
        queue_beat(random_knot(), 1'b0, k == 3);
      wait_loader();
      read_status_registers();
      clear_flags('0, 1'b1);
      read_status_registers();

      // header with tlast, knot beats with no header
      queue_beat(make_header(2, 100, 4), 1'b1, 1'b1);
      queue_beat(random_knot(), 1'b0, 1'b0);
      queue_beat(random_knot(), 1'b0, 1'b1);
      queue_beat(random_knot(), 1'b0, 1'b1);
      queue_packet(2, 104, words);
      wait_loader();
      read_status_registers();
      clear_flags('0, 1'b1);

      // a header in mid-packet
      header = make_header(3, 100, 10);
      queue_beat(header, 1'b1, 1'b0);
      for (int k = 0; k < 4; k++)
        queue_beat(random_knot(), 1'b0, 1'b0);
      queue_beat(make_header(3, 200, 2), 1'b1, 1'b0);
      queue_beat(random_knot(), 1'b0, 1'b0);
      queue_beat(random_knot(), 1'b0, 1'b1);

      // a missing tlast, then an early one
      queue_beat(make_header(4, 128, 4), 1'b1, 1'b0);
      for (int k = 0; k < 4; k++)
        queue_beat(random_knot(), 1'b0, 1'b0);
      queue_beat(random_knot(), 1'b0, 1'b0);
      queue_beat(random_knot(), 1'b0, 1'b1);
      queue_beat(make_header(4, 160, 6), 1'b1, 1'b0);
      for (int k = 0; k < 3; k++)
        queue_beat(random_knot(), 1'b0, k == 2);
      queue_packet(5, 1016, words);
      wait_loader();
      read_status_registers();
      clear_flags('0, 1'b1);

      // a core reset in mid-packet
      words.delete();
      /*verilator unroll_disable*/
      for (int k = 0; k < 64; k++)
        words.push_back(random_knot());
      queue_packet(6, 320, words);
      loader_gap = 50;
      wait_cycles(40);
      fork
        core_reset(RESET_MIN);
      join
      loader_gap = 0;
      words.delete();
      for (int k = 0; k < 8; k++)
        words.push_back(random_knot());
      queue_packet(6, 384, words);
      wait_loader();
      read_status_registers();

      // every touched knot
      wait_cycles(int'(ready_bound() - cycle) + 100);
      arm('1);
      pulse_cells(0, 1, 1, 7, 16);
      pulse_cells(1, 1, 2, 0, 31);
      pulse_cells(1, 6, 6, 0, 31);
      pulse_cells(1, 9, 10, 0, 31);
      pulse_cells(1, 31, 31, 0, 31);
      pulse_cells(1, 0, 0, 0, 31);
      pulse_cells(2, 3, 3, 0, 31);
      pulse_cells(3, 3, 3, 0, 31);
      pulse_cells(3, 6, 6, 0, 31);
      pulse_cells(4, 4, 5, 0, 31);
      pulse_cells(5, 31, 31, 0, 31);
      pulse_cells(6, 10, 12, 0, 31);
      wait_pulses();
    end
    read_status_registers();
  endtask

  // MBIST must read exactly the bits given
  task automatic expect_mbist(logic [31:0] bits);
    logic [31:0] value;
    ring_read(ADDRESS_MBIST, value);
    note($sformatf("MBIST reads %08h", value));
    if (value !== bits)
      fail($sformatf("MBIST reads %08h, not %08h", value, bits));
  endtask

  task automatic test_mbist_defect();
    logic [LANES-1:0] good;
    if (defect_mask == '0) begin
      fail("the run needs +sram_defect=LANE.BANK");
      return;
    end
    good = ~defect_lanes;
    configure('1, 1);
    load_lattice('1, 0);
    arm(good);

    // a run raised in mid-traffic finds the banks
    pulse_traffic(good, 100);
    wait_cycles(100);
    bist_start();
    bist_wait_done();
    stop_pulses();
    wait_ring(30);
    expect_mbist(defect_mask);
    read_status_registers();
    bist_stop();

    // the bits stay after the run
    wait_ring(30);
    expect_mbist(defect_mask);

    // a run stopped in its drain clears them
    // The controller enters its 64-cycle drain at the third edge that sees
    // mbist_en high and leaves it at the third edge that sees it low, so this
    // fall stops the run 33 cycles into the drain.
    bist_start();
    wait_cycles(BIST_WAIT / 2);
    bist_stop();
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail($sformatf("mbist_done %b, mbist_fail %b after a run stopped in its drain", mbist_done, mbist_fail));
    wait_ring(30);
    expect_mbist('0);

    // a second run sets them again
    bist_start();
    bist_wait_done();
    wait_ring(30);
    expect_mbist(defect_mask);
    bist_stop();

    // a core reset clears them
    core_reset(RESET_MIN);
    wait_ring(30);
    expect_mbist('0);
    read_status_registers();

    // the good lanes run on the lattice that BIST left
    arm(good);
    pulse_traffic(good, 100);
    wait_cycles(300);
    stop_pulses();
    read_status_registers();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    #(0.01);
    start_up();
    case (test_name)
      "workload":      test_workload();
      "ring":          test_ring();
      "ring_frames":   test_ring_frames();
      "core_reset":    test_core_reset();
      "ring_reset":    test_ring_reset();
      "reset_sweep":   test_reset_sweep();
      "mbist":         test_mbist();
      "overrun":       test_overrun();
      "clamp":         test_clamp();
      "load_stream":   test_load_stream();
      "loader_errors": test_loader_errors();
      "mbist_defect":  test_mbist_defect();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    ring_drain();
    wait_cycles(50);
    $display("checked %0d drive codes (%0d dropped by the serializer), %0d ring frames in %0.1f us", drives_checked,
             drives_dropped, next_frame, $realtime / 1000.0);
    $display("at most %0d knots waited in a lane that read in every cycle", queue_bound_peak);
    if (drives_checked == 0 && test_name != "ring_frames")
      fail("no drive code was checked");
    if (latency_mixed)
      fail("pulses saw different latencies");
    if (buc_bench_pkg::credit_errors > 0)
      fail($sformatf("the knot buffer credit rule failed %0d times", buc_bench_pkg::credit_errors));
    if (errors > 0) begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
      $error("bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog: about twice the simulated length of each run
  initial begin : watchdog
    real limit;
    #(0.02);
    case (test_name)
      "workload":      limit = 50.0e3;
      "ring":          limit = 120.0e3;
      "ring_frames":   limit = 150.0e3;
      "core_reset":    limit = 250.0e3;
      "ring_reset":    limit = 200.0e3;
      "reset_sweep":   limit = 330.0e3;
      "mbist":         limit = 250.0e3;
      "overrun":       limit = 200.0e3;
      "clamp":         limit = 60.0e3;
      "load_stream":   limit = 80.0e3;
      default:         limit = 100.0e3;
    endcase
    #(limit);
    $display("BENCH FAIL watchdog: test %s still running at %0.1f ns", test_name, $realtime);
    $finish;
  end

endmodule
