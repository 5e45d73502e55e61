diff --git a/design.json b/design.json
index a5bce36..8535a23 100644
--- a/design.json
+++ b/design.json
@@ -70,9 +70,9 @@
    "+test=mbist +seed=1",
    "+test=overrun +seed=1",
    "+test=clamp +seed=1",
-   "+test=load_stream +seed=1",
-   "+test=loader_errors +seed=1",
-   "+test=mbist_defect +seed=1 +sram_defect=4.1,7.0"
+   "+test=load_stream,loader_errors +seed=1",
+   "+test=mbist_defect +seed=1 +sram_defect=4.1,7.0",
+   "+test=parity_blank,parity_random +seed=1"
   ]
  },
  "spec": "doc/specification.rst",
diff --git a/designs/buc_lane.json b/designs/buc_lane.json
index fc729d1..5b9d59f 100644
--- a/designs/buc_lane.json
+++ b/designs/buc_lane.json
@@ -58,9 +58,9 @@
    "+test=mbist +seed=1",
    "+test=overrun +seed=1",
    "+test=clamp +seed=1",
-   "+test=load_stream +seed=1",
-   "+test=loader_errors +seed=1",
-   "+test=mbist_defect +seed=1 +sram_defect=0.2"
+   "+test=load_stream,loader_errors +seed=1",
+   "+test=mbist_defect +seed=1 +sram_defect=0.2",
+   "+test=parity_blank,parity_random +seed=1"
   ],
   "instance": "dut.g_lane[0].u_lane"
  },
diff --git a/model/buc_model_pkg.sv b/model/buc_model_pkg.sv
index 44298e9..652e5a8 100644
--- a/model/buc_model_pkg.sv
+++ b/model/buc_model_pkg.sv
@@ -181,9 +181,9 @@ package buc_model_pkg;
     logic [11:0] blue;
   } drive_t;
 
-  function automatic drive_t drive_code(logic [63:0] k00, logic [63:0] k01, logic [63:0] k10, logic [63:0] k11,
-                                        logic [9:0] fx, logic [9:0] fy,
-                                        logic [11:0] red, logic [11:0] green, logic [11:0] blue);
+  function automatic drive_t drive_code_as_read(logic [63:0] k00, logic [63:0] k01, logic [63:0] k10,
+                                                logic [63:0] k11, logic [9:0] fx, logic [9:0] fy,
+                                                logic [11:0] red, logic [11:0] green, logic [11:0] blue);
     int     field_value [6];
     int     g1;
     int     g2;
@@ -213,6 +213,19 @@ package buc_model_pkg;
     return result;
   endfunction
 
+  function automatic bit corners_good(logic [63:0] k00, logic [63:0] k01, logic [63:0] k10, logic [63:0] k11);
+    return parity_good(k00) && parity_good(k01) && parity_good(k10) && parity_good(k11);
+  endfunction
+
+  // a corner failing parity blanks the pulse
+  function automatic drive_t drive_code(logic [63:0] k00, logic [63:0] k01, logic [63:0] k10, logic [63:0] k11,
+                                        logic [9:0] fx, logic [9:0] fy,
+                                        logic [11:0] red, logic [11:0] green, logic [11:0] blue);
+    if (!corners_good(k00, k01, k10, k11))
+      return '0;
+    return drive_code_as_read(k00, k01, k10, k11, fx, fy, red, green, blue);
+  endfunction
+
   // ==========================================================================
   // Grid loader
   // ==========================================================================
diff --git a/rtl/buc_lane.sv b/rtl/buc_lane.sv
index fad2fe8..9bc4c34 100644
--- a/rtl/buc_lane.sv
+++ b/rtl/buc_lane.sv
@@ -139,6 +139,7 @@ module buc_lane (
   logic [9:0]       corner_fraction_x;
   logic [9:0]       corner_fraction_y;
   logic [35:0]      corner_intensity;
+  logic             corner_fault;
 
   buc_lane_corner_steer u_corner_steer (
     .clk               (clk),
@@ -156,7 +157,8 @@ module buc_lane (
     .corner_fraction_x (corner_fraction_x),
     .corner_fraction_y (corner_fraction_y),
     .corner_intensity  (corner_intensity),
-    .parity_error      (status_parity_error)
+    .parity_error      (status_parity_error),
+    .corner_fault      (corner_fault)
   );
 
   for (genvar corner = 0; corner < 4; corner++) begin : g_field
@@ -184,6 +186,18 @@ module buc_lane (
     .field_intensity   (field_intensity)
   );
 
+  // --------------------------------------------------------------------------
+  // Parity blanking
+  // --------------------------------------------------------------------------
+  // The fault flag follows its pulse from the corner registers to the product
+  // registers, eight stages. These flops have no reset or enable, so that spare
+  // flops can build them. Reset flushes them, since corner_valid is low.
+  logic [7:0] fault_delay;
+
+  always_ff @(posedge clk) begin
+    fault_delay <= {fault_delay[6:0], corner_fault};
+  end
+
   // --------------------------------------------------------------------------
   // Gain and drive code
   // --------------------------------------------------------------------------
@@ -194,6 +208,7 @@ module buc_lane (
     .field_valid     (field_valid),
     .field_value     (field_value),
     .field_intensity (field_intensity),
+    .product_blank   (fault_delay[7]),
     .drive_valid     (drive_valid),
     .drive_red       (drive_red),
     .drive_green     (drive_green),
diff --git a/rtl/buc_lane_corner_steer.sv b/rtl/buc_lane_corner_steer.sv
index 916e3af..3941133 100644
--- a/rtl/buc_lane_corner_steer.sv
+++ b/rtl/buc_lane_corner_steer.sv
@@ -17,7 +17,8 @@ module buc_lane_corner_steer (
   output logic [9:0]       corner_fraction_x,
   output logic [9:0]       corner_fraction_y,
   output logic [35:0]      corner_intensity,
-  output logic             parity_error
+  output logic             parity_error,
+  output logic             corner_fault
 );
 
   // --------------------------------------------------------------------------
@@ -68,6 +69,7 @@ module buc_lane_corner_steer (
   end
 
   assign parity_fault = corner_valid & (|group_even);
+  assign corner_fault = parity_fault;
 
   // A fault in the cycle of a clear still sets the flag
   always_ff @(posedge clk) begin
diff --git a/rtl/buc_lane_gain.sv b/rtl/buc_lane_gain.sv
index febb1fe..b22f930 100644
--- a/rtl/buc_lane_gain.sv
+++ b/rtl/buc_lane_gain.sv
@@ -8,6 +8,7 @@ module buc_lane_gain (
   input  logic             field_valid,
   input  logic [5:0][11:0] field_value,
   input  logic [35:0]      field_intensity,
+  input  logic             product_blank,
   output logic             drive_valid,
   output logic [11:0]      drive_red,
   output logic [11:0]      drive_green,
@@ -162,7 +163,8 @@ module buc_lane_gain (
   // Round, saturate and drive
   // --------------------------------------------------------------------------
   // The output register also loads in the cycle after a code and during reset,
-  // so the drive code is zero whenever drive_valid is low.
+  // so the drive code is zero whenever drive_valid is low. A pulse with a knot
+  // that failed parity leaves as a valid zero code.
   logic                    drive_clk;
   logic [COLORS-1:0][16:0] rounded;
   logic [COLORS-1:0][11:0] drive_next;
@@ -188,7 +190,7 @@ module buc_lane_gain (
   end
 
   always_ff @(posedge drive_clk) begin
-    if (product_valid & ~reset) begin
+    if (product_valid & ~product_blank & ~reset) begin
       drive_red   <= drive_next[0];
       drive_green <= drive_next[1];
       drive_blue  <= drive_next[2];
diff --git a/tb/buc_tb.sv b/tb/buc_tb.sv
index e64c2e4..0755f38 100644
--- a/tb/buc_tb.sv
+++ b/tb/buc_tb.sv
@@ -23,8 +23,11 @@ module buc_tb;
   localparam int     BIST_DONE    = 2643;
   localparam int     COPY_REACH   = 3;
   localparam real    RESET_MIN    = 40.0;
+  localparam int     FLIP_ONE_IN  = 16;
 
   string test_name;
+  string test_names[$];
+  string run_name;
   int    lane_count;
   int    seed;
   real   period;
@@ -164,6 +167,19 @@ module buc_tb;
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    begin
+      string name;
+      name = "";
+      foreach (test_name[index]) begin
+        if (test_name[index] == ",") begin
+          test_names.push_back(name);
+          name = "";
+        end else begin
+          name = {name, test_name[index]};
+        end
+      end
+      test_names.push_back(name);
+    end
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", period))
@@ -299,6 +315,19 @@ module buc_tb;
   int           latency_seen = 0;
   bit           latency_mixed = 0;
 
+  // parity blanking: a pulse is visible where its code as read is not zero
+  longint       blanked [LANES];
+  longint       blanked_visible [LANES];
+  longint       blanked_mark [LANES];
+  longint       visible_mark [LANES];
+  int           blanks_due [LANES];
+  longint       knots_loaded = 0;
+  longint       knots_flipped = 0;
+
+  // pulses taken in consecutive cycles
+  int           accept_run [LANES];
+  int           accept_run_peak [LANES];
+
   // workload window
   bit           window_open = 0;
   longint       window_accepted = 0;
@@ -435,6 +464,13 @@ module buc_tb;
       overrun[lane]          = 0;
       parity_flag[lane]      = 0;
       parity_maybe[lane]     = 0;
+      blanked[lane]          = 0;
+      blanked_visible[lane]  = 0;
+      accept_run[lane]       = 0;
+      accept_run_peak[lane]  = 0;
+      blanked_mark[lane]     = 0;
+      visible_mark[lane]     = 0;
+      blanks_due[lane]       = 0;
       pulse_rate[lane]       = 0;
       x_low[lane]            = '0;
       x_high[lane]           = '1;
@@ -556,7 +592,8 @@ module buc_tb;
   endfunction
 
   function automatic bit match_geometry(int lane, expect_t pulse, geometry_t geometry, drive_t observed,
-                                        output bit parity_bad, output bit parity_mixed, output bit unknown);
+                                        output bit parity_bad, output bit parity_mixed, output bit unknown,
+                                        output bit visible, output bit blank_possible);
     axis_t  ax;
     axis_t  ay;
     int     index [4];
@@ -565,10 +602,12 @@ module buc_tb;
     drive_t code;
     ax = axis_position(pulse.x, geometry.origin_x, geometry.scale_x);
     ay = axis_position(pulse.y, geometry.origin_y, geometry.scale_y);
-    unknown      = 0;
-    matched      = 0;
-    parity_bad   = 0;
-    parity_mixed = 0;
+    unknown        = 0;
+    matched        = 0;
+    parity_bad     = 0;
+    parity_mixed   = 0;
+    visible        = 0;
+    blank_possible = 0;
     for (int corner = 0; corner < 4; corner++) begin
       index[corner] = corner_knot(corner, ay.lattice_cell, ax.lattice_cell);
       if (!gather_candidates(lane, corner, index[corner], pulse.gap))
@@ -582,9 +621,13 @@ module buc_tb;
           for (int d = 0; d < candidate[3].size(); d++) begin
             code = drive_code(candidate[0][a], candidate[1][b], candidate[2][c], candidate[3][d],
                               ax.fraction, ay.fraction, pulse.red, pulse.green, pulse.blue);
+            if (code == '0 && !corners_good(candidate[0][a], candidate[1][b], candidate[2][c], candidate[3][d]))
+              blank_possible = 1;
             if (code == observed) begin
-              bad = !parity_good(candidate[0][a]) || !parity_good(candidate[1][b]) ||
-                    !parity_good(candidate[2][c]) || !parity_good(candidate[3][d]);
+              bad = !corners_good(candidate[0][a], candidate[1][b], candidate[2][c], candidate[3][d]);
+              if (bad && drive_code_as_read(candidate[0][a], candidate[1][b], candidate[2][c], candidate[3][d],
+                                            ax.fraction, ay.fraction, pulse.red, pulse.green, pulse.blue) != '0)
+                visible = 1;
               if (matched && bad != parity_bad)
                 parity_mixed = 1;
               parity_bad = parity_bad | bad;
@@ -617,8 +660,12 @@ module buc_tb;
     bit        parity_bad;
     bit        parity_mixed;
     bit        unknown;
+    bit        visible;
+    bit        blank_possible;
+    bit        own_blank;
     bit        own_bad;
     bit        own_mixed;
+    bit        own_visible;
     bit        own_unknown;
     bit        matched_own;
     bit        matched_previous;
@@ -638,6 +685,8 @@ module buc_tb;
     // own geometry, then the registers of a write still on its way
     own_bad          = 0;
     own_mixed        = 0;
+    own_visible      = 0;
+    own_blank        = 0;
     own_unknown      = 0;
     matched_own      = 0;
     matched_previous = 0;
@@ -653,26 +702,34 @@ module buc_tb;
         wanted = !matched_own && !matched_previous && !own_unknown;
       if (!wanted)
         continue;
-      if (match_geometry(lane, pulse, geometry, observed, parity_bad, parity_mixed, unknown)) begin
+      if (match_geometry(lane, pulse, geometry, observed, parity_bad, parity_mixed, unknown, visible,
+                         blank_possible)) begin
         if (choice == 0) begin
           matched_own = 1;
           own_bad     = parity_bad;
           own_mixed   = parity_mixed;
+          own_visible = visible;
         end else if (choice < 16) begin
           matched_previous = 1;
         end else begin
           matched_default = 1;
         end
       end
-      if (choice == 0)
+      if (choice == 0) begin
         own_unknown = unknown;
+        own_blank   = blank_possible;
+      end
     end
 
     if (matched_own) begin
-      if (own_mixed)
+      if (own_mixed) begin
         parity_maybe[lane] = 1;
-      else if (own_bad)
+      end else if (own_bad) begin
         parity_flag[lane] = 1;
+        blanked[lane]++;
+        if (own_visible)
+          blanked_visible[lane]++;
+      end
       if (pulse.either && !matched_previous &&
           (copy_new_earliest[lane] < 0.0 || pulse.since_write < copy_new_earliest[lane]))
         copy_new_earliest[lane] = pulse.since_write;
@@ -687,6 +744,12 @@ module buc_tb;
       return;
     if (own_unknown)
       fail($sformatf("lane %0d: pulse at x %04h y %04h read a knot the bench never loaded", lane, pulse.x, pulse.y));
+    else if (own_blank)
+      fail($sformatf("lane %0d: drive %03h %03h %03h for pulse taken at %0d (x %04h y %04h) holds a knot that fails parity and is not blanked",
+                     lane, observed.red, observed.green, observed.blue, pulse.taken, pulse.x, pulse.y));
+    else if (observed == '0)
+      fail($sformatf("lane %0d: pulse taken at %0d (x %04h y %04h rgb %03h %03h %03h) is blanked, although its corner knots pass parity",
+                     lane, pulse.taken, pulse.x, pulse.y, pulse.red, pulse.green, pulse.blue));
     else if (matched_previous)
       fail($sformatf("lane %0d: pulse taken %0.1f ns after the last word of a register write used the old value; a copy must reach the lane within %0d ring cycles",
                      lane, pulse.since_write, COPY_REACH));
@@ -1293,6 +1356,11 @@ module buc_tb;
         quiet_edges[lane]++;
       end
     end
+    for (int lane = 0; lane < lane_count; lane++) begin
+      accept_run[lane] = accepted[lane] ? accept_run[lane] + 1 : 0;
+      if (accept_run[lane] > accept_run_peak[lane])
+        accept_run_peak[lane] = accept_run[lane];
+    end
     if (window_open) begin
       window_cycles++;
       window_accepted += $countones(accepted);
@@ -1806,6 +1874,31 @@ module buc_tb;
     return make_knot({$urandom, $urandom});
   endfunction
 
+  function automatic logic [63:0] flip_one_bit(logic [63:0] word);
+    return word ^ (64'h1 << $urandom_range(0, 63));
+  endfunction
+
+  function automatic logic [63:0] random_knot_with_errors();
+    logic [63:0] word;
+    word = random_knot();
+    knots_loaded++;
+    if ($urandom_range(1, FLIP_ONE_IN) == 1) begin
+      word = flip_one_bit(word);
+      knots_flipped++;
+    end
+    return word;
+  endfunction
+
+  // Fields of 520 to 640 stay at 8 or more after one flipped bit, so a pulse
+  // on a flipped knot still has a non-zero code as read. Together with
+  // intensities below 1536 they keep good pulses out of saturation.
+  function automatic logic [63:0] bright_knot();
+    logic [59:0] fields;
+    for (int field = 0; field < 6; field++)
+      fields[10 * field +: 10] = 10'($urandom_range(520, 640));
+    return make_knot(fields);
+  endfunction
+
   function automatic void queue_packet(int lane, int first, logic [63:0] words[$]);
     beat_t beat;
     beat.data = make_header(lane, first, words.size());
@@ -1838,7 +1931,8 @@ module buc_tb;
     wait_cycles(80);
   endtask
 
-  // style 0 random, 1 all-zero words, 2 all-one words
+  // style 0 random, 1 all-zero words, 2 all-one words, 3 random with parity errors,
+  // 4 all-one fields with good parity
   task automatic do_load_lattice(logic [LANES-1:0] mask, int style);
     logic [63:0] words[$];
     /*verilator unroll_disable*/
@@ -1848,7 +1942,8 @@ module buc_tb;
           continue;
         words.delete();
         for (int i = 0; i < 64; i++)
-          words.push_back(style == 1 ? 64'h0 : style == 2 ? '1 : random_knot());
+          words.push_back(style == 1 ? 64'h0 : style == 2 ? '1 : style == 3 ? random_knot_with_errors() :
+                          style == 4 ? make_knot('1) : random_knot());
         queue_packet(lane, 64 * chunk, words);
       end
     do_wait_loader();
@@ -2698,6 +2793,15 @@ module buc_tb;
     read_status_registers();
     clear_flags('1, 1'b1);
 
+    // all-one fields with good parity, so every gain is at its maximum
+    disarm('1);
+    load_lattice(8'h0F, 4);
+    arm('1);
+    for (int lane = 0; lane < lane_count; lane++)
+      pulse_cells(lane, 0, 31, 0, 31);
+    wait_pulses();
+    read_status_registers();
+
     // BIST dropped in mid-march, and dropped during its wait
     pulse_traffic('1, 100);
     bist_start();
@@ -2770,19 +2874,24 @@ module buc_tb;
     clear_flags('1, 1'b0);
     read_status_registers();
 
-    // knot parity errors set the flag and pulses still go through
+    // knot parity errors set the flag and blank their pulses: eight of the
+    // ten cells of each lane hold a flipped knot
     disarm('1);
     for (int lane = 0; lane < lane_count; lane++) begin
       words.delete();
       for (int k = 0; k < 4; k++)
-        words.push_back(random_knot() ^ (64'h1 << $urandom_range(0, 63)));
+        words.push_back(flip_one_bit(random_knot()));
       queue_packet(lane, 32 * (2 * lane + 1) + 2 * lane, words);
     end
     wait_loader();
     arm('1);
-    for (int lane = 0; lane < lane_count; lane++)
+    mark_blanks();
+    for (int lane = 0; lane < lane_count; lane++) begin
       pulse_cells(lane, 2 * lane, 2 * lane + 1, 2 * lane, 2 * lane + 4);
+      blanks_due[lane] = 8;
+    end
     wait_pulses();
+    check_blanks("four flipped knots in a row", 1'b0);
     read_status_registers();
     clear_flags('1, 1'b0);
     read_status_registers();
@@ -3078,33 +3187,327 @@ module buc_tb;
     read_status_registers();
   endtask
 
+  // ==========================================================================
+  // Parity blanking
+  // ==========================================================================
+
+  function automatic void mark_blanks();
+    for (int lane = 0; lane < lane_count; lane++) begin
+      blanked_mark[lane] = blanked[lane];
+      visible_mark[lane] = blanked_visible[lane];
+      blanks_due[lane]   = 0;
+    end
+  endfunction
+
+  // Blanks since the mark against the count due, and where asked, each of
+  // them on a pulse whose code as read is not zero
+  function automatic void check_blanks(string what, bit all_visible);
+    longint seen;
+    longint visible;
+    for (int lane = 0; lane < lane_count; lane++) begin
+      seen    = blanked[lane] - blanked_mark[lane];
+      visible = blanked_visible[lane] - visible_mark[lane];
+      if (seen != longint'(blanks_due[lane]))
+        fail($sformatf("lane %0d, %s: %0d pulses blanked, %0d pulses hold a knot that fails parity", lane, what,
+                       seen, blanks_due[lane]));
+      else if (all_visible && visible != seen)
+        fail($sformatf("lane %0d, %s: only %0d of %0d blanked pulses had a non-zero code as read", lane, what,
+                       visible, seen));
+    end
+  endfunction
+
+  // Intensities of 256 or more, so that no code as read rounds to zero
+  function automatic void queue_bright_pulse(int lane, logic [15:0] x, logic [15:0] y);
+    pulse_t pulse;
+    pulse.x     = x;
+    pulse.y     = y;
+    pulse.red   = 12'($urandom_range(256, 1535));
+    pulse.green = 12'($urandom_range(256, 1535));
+    pulse.blue  = 12'($urandom_range(256, 1535));
+    pulse_list[lane].push_back(pulse);
+  endfunction
+
+  // Axis position under the unit geometry. Fraction 1023 of cell 30 is also
+  // reached from beyond the far edge, through the clamp.
+  function automatic logic [15:0] cell_position(int cell_number, int fraction);
+    if (cell_number == 30 && fraction == 1023)
+      return 16'($urandom_range(31743, 65535));
+    return 16'(1024 * cell_number + fraction);
+  endfunction
+
+  // Bright knots in rows row - 2 to row + 2, the one at (row, column) with a
+  // flipped bit. Returns that knot with good parity.
+  function automatic logic [63:0] load_around(int lane, int row, int column);
+    logic [63:0] words[$];
+    logic [63:0] good;
+    int          first_row;
+    int          last_row;
+    first_row = (row < 2) ? 0 : row - 2;
+    last_row  = (row > 29) ? 31 : row + 2;
+    good      = '0;
+    for (int r = first_row; r <= last_row; r++)
+      for (int c = 0; c < 32; c++) begin
+        words.push_back(bright_knot());
+        if (r == row && c == column) begin
+          good = words[words.size() - 1];
+          words[words.size() - 1] = flip_one_bit(good);
+        end
+      end
+    queue_packet(lane, 32 * first_row, words);
+    return good;
+  endfunction
+
+  // Six pulses in each cell of rows row - 2 to row + 1 and columns column - 2
+  // to column + 1, four of them at the corners of the cell. The four middle
+  // cells hold knot (row, column), once in each corner position, and the
+  // others do not. Returns the number of pulses that hold it.
+  function automatic int pulse_around(int lane, int row, int column);
+    int holding;
+    int fraction_x;
+    int fraction_y;
+    bit holds;
+    holding = 0;
+    for (int cy = row - 2; cy <= row + 1; cy++)
+      for (int cx = column - 2; cx <= column + 1; cx++) begin
+        if (cy < 0 || cy > 30 || cx < 0 || cx > 30)
+          continue;
+        holds = (cy == row || cy == row - 1) && (cx == column || cx == column - 1);
+        for (int n = 0; n < 6; n++) begin
+          fraction_x = (n < 4) ? 1023 * (n % 2) : $urandom_range(0, 1023);
+          fraction_y = (n < 4) ? 1023 * (n / 2) : $urandom_range(0, 1023);
+          queue_bright_pulse(lane, cell_position(cx, fraction_x), cell_position(cy, fraction_y));
+          if (holds)
+            holding++;
+        end
+      end
+    return holding;
+  endfunction
+
+  // One pulse per cycle, the first from the top bit of the pattern. A set bit
+  // is a pulse in a cell that holds inner knot (row, column), taking each
+  // corner position in turn, and a clear bit one in cell (row - 2, column - 2),
+  // which does not. Returns the number of set bits.
+  function automatic int pulse_pattern(int lane, int row, int column, logic [63:0] pattern, int length);
+    int bad;
+    bad = 0;
+    for (int i = length - 1; i >= 0; i--) begin
+      if (pattern[i]) begin
+        queue_bright_pulse(lane, cell_position(column - bad % 2, $urandom_range(0, 1023)),
+                           cell_position(row - (bad / 2) % 2, $urandom_range(0, 1023)));
+        bad++;
+      end else begin
+        queue_bright_pulse(lane, cell_position(column - 2, $urandom_range(0, 1023)),
+                           cell_position(row - 2, $urandom_range(0, 1023)));
+      end
+    end
+    return bad;
+  endfunction
+
+  // STATUS parity and overrun bits, read once the shadow has caught up
+  task automatic expect_flags(logic [LANES-1:0] parity, logic [LANES-1:0] overrun_bits, string when);
+    logic [31:0] value;
+    wait_ring(30);
+    ring_read(ADDRESS_STATUS, value);
+    if (value[1] !== 1'b1 || value[24 +: LANES] !== parity || value[16 +: LANES] !== overrun_bits)
+      fail($sformatf("STATUS %08h %s: parity bits should read %02h and overrun bits %02h", value, when, parity,
+                     overrun_bits));
+  endtask
+
+  task automatic test_parity_blank();
+    int          inner_row    [8]     = '{4, 7, 12, 15, 20, 23, 26, 9};
+    int          inner_column [8]     = '{6, 10, 13, 17, 24, 28, 3, 15};
+    int          edge_row     [8]     = '{0, 31, 14, 19, 0, 0, 31, 31};
+    int          edge_column  [8]     = '{11, 22, 0, 31, 0, 31, 0, 31};
+    logic [63:0] good_knot    [LANES];
+    logic [63:0] words[$];
+    logic [63:0] pattern;
+    logic [31:0] value;
+    configure('1, 1);
+    load_lattice('1, 0);
+    arm('1);
+
+    // flipped knot inside the lattice, each bank holding two of them
+    for (int lane = 0; lane < lane_count; lane++)
+      good_knot[lane] = load_around(lane, inner_row[lane], inner_column[lane]);
+    wait_loader();
+    mark_blanks();
+    for (int lane = 0; lane < lane_count; lane++)
+      blanks_due[lane] = pulse_around(lane, inner_row[lane], inner_column[lane]);
+    wait_pulses();
+    check_blanks("knot inside the lattice", 1'b1);
+
+    // the flag stays set through good pulses, and a clear takes only its lanes
+    for (int lane = 0; lane < lane_count; lane++)
+      pulse_cells(lane, 0, 1, 0, 31);
+    wait_pulses();
+    expect_flags('1, '0, "after pulses on flipped knots");
+    clear_flags(8'h55, 1'b0);
+    expect_flags(8'hAA, '0, "after a clear of lanes 0, 2, 4 and 6");
+    clear_flags(8'hAA, 1'b0);
+    expect_flags('0, '0, "after a clear of every lane");
+
+    // the knot written again with good parity
+    for (int lane = 0; lane < lane_count; lane++) begin
+      words.delete();
+      words.push_back(good_knot[lane]);
+      queue_packet(lane, knot_index(inner_row[lane], inner_column[lane]), words);
+    end
+    wait_loader();
+    mark_blanks();
+    for (int lane = 0; lane < lane_count; lane++)
+      void'(pulse_around(lane, inner_row[lane], inner_column[lane]));
+    wait_pulses();
+    check_blanks("knot written again with good parity", 1'b0);
+    expect_flags('0, '0, "after pulses on good knots");
+
+    // flipped knot on the lattice edge: rows 0 and 31, columns 0 and 31,
+    // and the four lattice corners
+    for (int lane = 0; lane < lane_count; lane++)
+      void'(load_around(lane, edge_row[lane], edge_column[lane]));
+    wait_loader();
+    mark_blanks();
+    for (int lane = 0; lane < lane_count; lane++)
+      blanks_due[lane] = pulse_around(lane, edge_row[lane], edge_column[lane]);
+    wait_pulses();
+    check_blanks("knot on the lattice edge", 1'b1);
+    expect_flags('1, '0, "after pulses on flipped edge knots");
+    clear_flags('1, 1'b0);
+
+    // good and bad pulses back to back in both orders, one per cycle
+    for (int lane = 0; lane < lane_count; lane++)
+      void'(load_around(lane, inner_row[lane], inner_column[lane]));
+    wait_loader();
+    mark_blanks();
+    for (int lane = 0; lane < lane_count; lane++) begin
+      accept_run_peak[lane] = 0;
+      pattern = {32'b0110_0011_1100_0101_1010_0100_1011_0111, 32'($urandom)};
+      blanks_due[lane] = pulse_pattern(lane, inner_row[lane], inner_column[lane], pattern, 64);
+    end
+    wait_pulses();
+    check_blanks("good and bad pulses back to back", 1'b1);
+    for (int lane = 0; lane < lane_count; lane++)
+      if (accept_run_peak[lane] < 64)
+        fail($sformatf("lane %0d took at most %0d pulses in consecutive cycles, not 64", lane,
+                       accept_run_peak[lane]));
+    expect_flags('1, '0, "after back-to-back pulses");
+    clear_flags('1, 1'b0);
+    expect_flags('0, '0, "after a clear");
+
+    // bad pulses with drive_ready low are dropped and counted as overruns
+    for (int lane = 0; lane < lane_count; lane++)
+      drive_ready_rate[lane] = 0;
+    wait_cycles(4);
+    mark_blanks();
+    for (int lane = 0; lane < lane_count; lane++)
+      blanks_due[lane] = pulse_pattern(lane, inner_row[lane], inner_column[lane], '1, 8 + lane);
+    wait_pulses();
+    for (int lane = 0; lane < lane_count; lane++)
+      drive_ready_rate[lane] = 100;
+    check_blanks("bad pulses with drive_ready low", 1'b1);
+    expect_flags('1, '1, "after bad pulses with drive_ready low");
+    for (int lane = 0; lane < lane_count; lane++) begin
+      ring_read(drops_address(lane), value);
+      if (value != 32'(8 + lane))
+        fail($sformatf("DROPS lane %0d reads %0d after %0d blanked pulses with drive_ready low", lane, value,
+                       8 + lane));
+    end
+    clear_flags('1, 1'b0);
+    expect_flags('0, '0, "after a clear");
+    read_status_registers();
+  endtask
+
+  task automatic test_parity_random();
+    logic [63:0] words[$];
+    int          target;
+    longint      blanked_total;
+    longint      visible_total;
+    configure('1, 0);
+    load_lattice('1, 3);
+    arm('1);
+
+    // a pulse on every lane in every cycle
+    pulse_traffic('1, 100);
+    wait_cycles(3000);
+    stop_pulses();
+    read_status_registers();
+    clear_flags('1, 1'b0);
+
+    // random rates and serializer stalls, with knots loaded during traffic
+    for (int lane = 0; lane < lane_count; lane++) begin
+      pulse_rate[lane]       = $urandom_range(30, 100);
+      drive_ready_rate[lane] = $urandom_range(60, 100);
+    end
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 20; i++) begin
+      words.delete();
+      target = $urandom_range(0, LANES - 1);
+      for (int k = 0; k < 8; k++)
+        words.push_back(random_knot_with_errors());
+      queue_packet(target, $urandom_range(0, KNOTS - 8), words);
+      wait_cycles(150);
+    end
+    stop_pulses();
+    for (int lane = 0; lane < lane_count; lane++)
+      drive_ready_rate[lane] = 100;
+    wait_loader();
+    read_status_registers();
+    clear_flags('1, 1'b0);
+    read_status_registers();
+
+    blanked_total = 0;
+    visible_total = 0;
+    for (int lane = 0; lane < lane_count; lane++) begin
+      blanked_total += blanked[lane];
+      visible_total += blanked_visible[lane];
+      $display("lane %0d: %0d pulses blanked, %0d of them with a non-zero code as read", lane, blanked[lane],
+               blanked_visible[lane]);
+      if (blanked[lane] == 0)
+        fail($sformatf("lane %0d: no pulse was blanked", lane));
+    end
+    $display("parity errors: one bit flipped at random in 1 of %0d knots loaded, %0d of %0d knots", FLIP_ONE_IN,
+             knots_flipped, knots_loaded);
+    $display("blanked %0d of %0d pulses checked, %0d of them with a non-zero code as read", blanked_total,
+             drives_checked, visible_total);
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
 
   initial begin : main
+    longint blanked_total;
     #(0.01);
     start_up();
-    case (test_name)
-      "workload":      test_workload();
-      "ring":          test_ring();
-      "ring_frames":   test_ring_frames();
-      "core_reset":    test_core_reset();
-      "ring_reset":    test_ring_reset();
-      "reset_sweep":   test_reset_sweep();
-      "mbist":         test_mbist();
-      "overrun":       test_overrun();
-      "clamp":         test_clamp();
-      "load_stream":   test_load_stream();
-      "loader_errors": test_loader_errors();
-      "mbist_defect":  test_mbist_defect();
-      default:         fail($sformatf("unknown test %s", test_name));
-    endcase
+    // A comma-separated list runs its tests one after another.
+    foreach (test_names[index]) begin
+      run_name = test_names[index];
+      case (run_name)
+        "workload":      test_workload();
+        "ring":          test_ring();
+        "ring_frames":   test_ring_frames();
+        "core_reset":    test_core_reset();
+        "ring_reset":    test_ring_reset();
+        "reset_sweep":   test_reset_sweep();
+        "mbist":         test_mbist();
+        "overrun":       test_overrun();
+        "clamp":         test_clamp();
+        "load_stream":   test_load_stream();
+        "loader_errors": test_loader_errors();
+        "mbist_defect":  test_mbist_defect();
+        "parity_blank":  test_parity_blank();
+        "parity_random": test_parity_random();
+        default:         fail($sformatf("unknown test %s", run_name));
+      endcase
+    end
     ring_drain();
     wait_cycles(50);
     $display("checked %0d drive codes (%0d dropped by the serializer), %0d ring frames in %0.1f us", drives_checked,
              drives_dropped, next_frame, $realtime / 1000.0);
     $display("at most %0d knots waited in a lane that read in every cycle", queue_bound_peak);
+    blanked_total = 0;
+    for (int lane = 0; lane < lane_count; lane++)
+      blanked_total += blanked[lane];
+    $display("%0d drive codes blanked for a knot that failed parity", blanked_total);
     if (drives_checked == 0 && test_name != "ring_frames")
       fail("no drive code was checked");
     if (latency_mixed)
@@ -3125,19 +3528,24 @@ module buc_tb;
   initial begin : watchdog
     real limit;
     #(0.02);
-    case (test_name)
-      "workload":      limit = 50.0e3;
-      "ring":          limit = 120.0e3;
-      "ring_frames":   limit = 150.0e3;
-      "core_reset":    limit = 250.0e3;
-      "ring_reset":    limit = 200.0e3;
-      "reset_sweep":   limit = 330.0e3;
-      "mbist":         limit = 250.0e3;
-      "overrun":       limit = 200.0e3;
-      "clamp":         limit = 60.0e3;
-      "load_stream":   limit = 80.0e3;
-      default:         limit = 100.0e3;
-    endcase
+    limit = 0.0;
+    foreach (test_names[index]) begin
+      case (test_names[index])
+        "workload":      limit += 50.0e3;
+        "ring":          limit += 120.0e3;
+        "ring_frames":   limit += 150.0e3;
+        "core_reset":    limit += 250.0e3;
+        "ring_reset":    limit += 200.0e3;
+        "reset_sweep":   limit += 330.0e3;
+        "mbist":         limit += 250.0e3;
+        "overrun":       limit += 200.0e3;
+        "clamp":         limit += 60.0e3;
+        "load_stream":   limit += 80.0e3;
+        "parity_blank":  limit += 70.0e3;
+        "parity_random": limit += 60.0e3;
+        default:         limit += 100.0e3;
+      endcase
+    end
     #(limit);
     $display("BENCH FAIL watchdog: test %s still running at %0.1f ns", test_name, $realtime);
     $finish;
