--- a/tb/scb_tb_pkg.sv
+++ b/tb/scb_tb_pkg.sv
@@ -5,7 +5,8 @@
 
   localparam int CHANNELS = 14;
   localparam int CHAIN_LENGTH = 12;
-  localparam logic [31:0] ID_VALUE = 32'h5CB0_0100 | CHANNELS;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
+  localparam logic [31:0] ID_VALUE = {16'h5CB0, METAL_REVISION, 4'h1, 8'(CHANNELS)};
 
   localparam logic [3:0] OP_WRITE = 4'h1;
   localparam logic [3:0] OP_READ = 4'h2;
@@ -128,7 +129,10 @@
   bit          notice_flexible;
   logic [1:0]  notice_last;
   logic [31:0] reply_values [int];
+  bit          reply_logging;
+  logic [39:0] reply_log [$];
   int          records_seen;
+  real         first_fail_ns;
 
   // results
   int          failures;
@@ -147,6 +151,11 @@
   bit          model_core_reset;
   bit          model_error_seen;
   bit          model_status_unsure;
+  // STATUS.fail_seen: its value, whether a READ may see either value, and the
+  // records generated since the last clear whose counting the DONE confirms
+  bit          model_fail_seen;
+  bit          model_fail_unsure;
+  int          model_fail_records;
   bit          model_active;
   int          model_length;
   int          model_count;
@@ -319,6 +328,9 @@
       model_core_reset = 1;
       model_error_seen = 0;
       model_status_unsure = 0;
+      model_fail_seen = 0;
+      model_fail_unsure = 0;
+      model_fail_records = 0;
       model_active = 0;
       model_rows_sent = 0;
       model_fail_count = 0;
@@ -332,6 +344,8 @@
       notice_flexible = 0;
       failures = 0;
       records_seen = 0;
+      reply_logging = 0;
+      first_fail_ns = -1.0;
       words_accepted = 0;
       buffer_figure = 0.0;
       stream_figure = 0.0;
@@ -388,8 +402,9 @@
       return model_active && model_rows_sent == model_length * model_count;
     endfunction
 
-    static function automatic void send_write(int address, logic [31:0] data);
-      push_word(write_word(address, data));
+    // 'row' gives the word an id in row_accept_ns, for a probe whose edge matters
+    static function automatic void send_write(int address, logic [31:0] data, int row = -1);
+      push_word(write_word(address, data), 1, row);
       if (!valid_address(address)) begin
         expect_error(ERR_BAD_ADDRESS, OP_WRITE, address);
         return;
@@ -407,6 +422,12 @@
         end
         if (data[2]) model_core_reset = 0;
         if (data[3]) model_error_seen = 0;
+        // records of the active test may still be counted after the clear
+        if (data[4]) begin
+          model_fail_seen = 0;
+          model_fail_unsure = model_active && test_records > 0;
+          model_fail_records = 0;
+        end
       end
       else if (address >= REG_MASK_HI)
         model_mask_hi[address - REG_MASK_HI] = data;
@@ -424,7 +445,9 @@
             care[0] = 0;
           if (model_status_unsure)
             care[1] = 0;
-          return {28'h0, model_error_seen, model_core_reset, model_link_abort, model_active};
+          if (model_fail_unsure)
+            care[4] = 0;
+          return {27'h0, model_fail_seen, model_error_seen, model_core_reset, model_link_abort, model_active};
         end
         REG_FAIL_COUNT: begin
           if (model_active)
@@ -449,10 +472,10 @@
       endcase
     endfunction
 
-    static function automatic void send_read(int address);
+    static function automatic void send_read(int address, int row = -1);
       logic [31:0] value;
       logic [31:0] care;
-      push_word(read_word(address));
+      push_word(read_word(address), 1, row);
       if (!valid_address(address)) begin
         expect_error(ERR_BAD_ADDRESS, OP_READ, address);
         return;
@@ -625,6 +648,9 @@
           if (compare && mismatch != 0) begin
             expected_records.push_back(fail_word(pattern, n, c, mismatch));
             test_records++;
+            model_fail_records++;
+            if (!model_fail_seen)
+              model_fail_unsure = 1;
           end
           row[18 * c +: 18] = {code, expected, injects[c][n]};
           ref_chains[c] = shift_chains(ref_chains[c], scan_in);
@@ -736,6 +762,15 @@
       end
       if (link && !core && model_active)
         model_link_abort = 1;
+      // A link reset keeps fail_seen, and records of the aborted test that
+      // were counted before the flush may have set it.
+      if (core) begin
+        model_fail_seen = 0;
+        model_fail_unsure = 0;
+      end
+      else if (model_fail_records > 0 && !model_fail_seen)
+        model_fail_unsure = 1;
+      model_fail_records = 0;
       model_status_unsure = link && core;
       model_active = 0;
       model_fail_count = 0;
@@ -823,10 +858,14 @@
                                    entry.either ? $sformatf(" or %h", entry.other) : "", word));
             if (word[63:60] == OP_REPLY)
             reply_values[word[47:40]] = word[31:0];
+            if (word[63:60] == OP_REPLY && reply_logging)
+              reply_log.push_back({word[47:40], word[31:0]});
           end
         end
         OP_FAIL, OP_DONE: begin
           records_seen++;
+          if (opcode == OP_FAIL && first_fail_ns < 0.0)
+            first_fail_ns = $realtime;
           if (expected_records.size() == 0)
             bench_fail($sformatf("unexpected record %h", word));
           else begin
@@ -840,6 +879,12 @@
                   bench_fail($sformatf("channel %0d: chain contents at DONE differ from the reference", c));
               model_fail_count = word[31:0];
               model_patterns_done = word[47:32];
+              // every record of the test has been counted by now
+              if (model_fail_records > 0) begin
+                model_fail_seen = 1;
+                model_fail_unsure = 0;
+                model_fail_records = 0;
+              end
             end
           end
         end
--- a/tb/sibuyan_scb_tb.sv
+++ b/tb/sibuyan_scb_tb.sv
@@ -419,6 +419,8 @@
     settle("test of 1200 rows", 200000.0);
     scoreboard::send_read_all();
     settle("registers after 1200 rows");
+
+    fail_seen_writes();
   endtask
 
   // ---------------------------------------------------------------------
@@ -565,6 +567,10 @@
     scoreboard::clear_plan();
     scoreboard::send_read_all();
     settle("final reads");
+
+    fail_seen_reads();
+    for (int row = 8; row < 11; row++)
+      sweep_status_read(row);
   endtask
 
   // ---------------------------------------------------------------------
@@ -637,6 +643,10 @@
     scoreboard::clear_plan();
     scoreboard::send_read_all();
     settle("final reads");
+
+    fail_seen_boundary_clear();
+    for (int row = 11; row < 14; row++)
+      sweep_status_clear(row);
   endtask
 
   // ---------------------------------------------------------------------
@@ -785,6 +795,8 @@
     scoreboard::clear_plan();
     scoreboard::send_read_all();
     settle("test after test mode");
+
+    fail_seen_resets();
   endtask
 
   // dft_mode is static, so it only changes while both resets are held
@@ -992,6 +1004,442 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // STATUS.fail_seen
+
+  localparam int PROBE_COUNT = 0;
+  localparam int PROBE_STATUS = 1;
+  localparam int PROBE_CLEAR = 2;
+
+  typedef struct {
+    logic [31:0] probe;
+    logic [31:0] status;
+    int          total;
+    real         first_fail_ns;
+  } replay_t;
+
+  real grid_ns = 0.0;
+
+  // flips that fail 'rows' rows from 'first_row' in the lowest 'channels' channels
+  function automatic void plan_fails(int pattern, int first_row, int rows, int channels);
+    for (int n = first_row; n < first_row + rows; n++)
+      for (int c = 0; c < channels; c++)
+        plan_defects.push_back('{pattern: pattern, row: n, channel: c, invert: 64'h0, flip: 8'h01});
+  endfunction
+
+  // a READ whose reply is needed while a test still runs
+  task automatic read_reply(int address, output logic [31:0] value);
+    real limit = $realtime + 20000.0;
+    scoreboard::send_read(address);
+    while (expected_replies.size() > 0) begin
+      if ($realtime > limit) begin
+        scoreboard::bench_fail($sformatf("no reply to a READ of register %0h", address));
+        finish_bench();
+      end
+      @(negedge clk_link);
+    end
+    value = reply_values[address];
+  endtask
+
+  // a short test with two records, after which fail_seen reads 1
+  task automatic record_test(string step);
+    begin_test(17, 1);
+    plan_fails(0, 3, 1, 2);
+    scoreboard::send_patterns(1, 17);
+    scoreboard::clear_plan();
+    scoreboard::send_read(REG_STATUS);
+    settle(step);
+    scoreboard::send_read(REG_STATUS);
+    settle(step);
+  endtask
+
+  // Both clocks repeat their edges every grid_ns, so a test started on the
+  // grid meets the same core edges each time it is run.
+  task automatic grid_sync(output real start_ns);
+    if (grid_ns == 0.0)
+      for (int n = 1; n <= 100 && grid_ns == 0.0; n++) begin
+        real cycles = n * LINK_PERIOD_NS / period_ns;
+        if (cycles - $floor(cycles + 1.0e-6) < 1.0e-6)
+          grid_ns = n * LINK_PERIOD_NS;
+      end
+    if (grid_ns == 0.0) begin
+      scoreboard::bench_fail($sformatf("the clocks share no grid within 100 link cycles at %0.3f ns", period_ns));
+      finish_bench();
+    end
+    link_sync();
+    while ($realtime - grid_ns * $floor($realtime / grid_ns) > 2.0)
+      link_sync();
+    start_ns = $realtime;
+  endtask
+
+  // One test of 17 rows from a cleared fail_seen, started on the grid, with
+  // one probe word offered at link edge 'edge_index' from the start. A READ
+  // and a WRITE offered at the same edge are taken by the decoder in the
+  // same core cycle, so replaying the test with each pins that cycle.
+  task automatic replay_trial(int first_row, int rows, int channels, int edge_index, int probe,
+                              output replay_t result);
+    real start_ns;
+    real probe_ns;
+    real taken_ns;
+    int id;
+    scoreboard::send_write(REG_STATUS, 32'h10);
+    settle("replay set-up");
+
+    grid_sync(start_ns);
+    begin_test(17, 1);
+    plan_fails(0, first_row, rows, channels);
+    scoreboard::generate_pattern();
+    scoreboard::clear_plan();
+    scoreboard::send_batch(17);
+    first_fail_ns = -1.0;
+    probe_ns = start_ns + edge_index * LINK_PERIOD_NS;
+    wait_ns(probe_ns - $realtime);
+    if (link_queue.size() > 0)
+      scoreboard::bench_fail($sformatf("replay: rows still queued at probe edge %0d", edge_index));
+
+    id = next_row_id++;
+    case (probe)
+      PROBE_COUNT: scoreboard::send_read(REG_FAIL_COUNT, id);
+      PROBE_STATUS: scoreboard::send_read(REG_STATUS, id);
+      default: begin
+        scoreboard::send_write(REG_STATUS, 32'h10, id);
+        scoreboard::send_read(REG_FAIL_COUNT);
+      end
+    endcase
+    settle("replay trial");
+    // offered at the next falling edge, taken at the rising edge after it
+    taken_ns = probe_ns - 1.5 + 1.5 * LINK_PERIOD_NS;
+    if (!row_accept_ns.exists(id) || row_accept_ns[id] < taken_ns - 0.1 || row_accept_ns[id] > taken_ns + 0.1)
+      scoreboard::bench_fail($sformatf("replay: probe at edge %0d not taken at its own edge", edge_index));
+    result.probe = reply_values[probe == PROBE_STATUS ? REG_STATUS : REG_FAIL_COUNT];
+    result.total = model_fail_count;
+    result.first_fail_ns = first_fail_ns - start_ns;
+
+    scoreboard::send_read(REG_STATUS);
+    settle("replay status");
+    result.status = reply_values[REG_STATUS];
+  endtask
+
+  function automatic void check_replay(replay_t trial, replay_t reference, string sweep);
+    if (trial.first_fail_ns < reference.first_fail_ns - 0.01 || trial.first_fail_ns > reference.first_fail_ns + 0.01)
+      scoreboard::bench_fail($sformatf("%s: the first FAIL word came at %0.1f ns and %0.1f ns in two replays of one test",
+                                       sweep, reference.first_fail_ns, trial.first_fail_ns));
+  endfunction
+
+  // READ of STATUS in the cycle of a set. The last edge where a READ of
+  // FAIL_COUNT still returns 0 is found by replay, and a READ of STATUS at
+  // that edge must show fail_seen 0 (exact cycle, forced by replay).
+  task automatic sweep_status_read(int first_row);
+    string sweep = $sformatf("READ of STATUS at the first record, row %0d", first_row);
+    replay_t low;
+    replay_t high;
+    replay_t trial;
+    // first edge behind the 70 words of the test
+    int low_edge = 78;
+    int high_edge = 136;
+
+    replay_trial(first_row, 1, 2, low_edge, PROBE_COUNT, low);
+    replay_trial(first_row, 1, 2, high_edge, PROBE_COUNT, high);
+    if (low.probe != 0 || high.probe == 0) begin
+      scoreboard::bench_fail($sformatf("%s: first record outside edges %0d to %0d", sweep, low_edge, high_edge));
+      return;
+    end
+    while (high_edge - low_edge > 1) begin
+      int middle = (low_edge + high_edge) / 2;
+      replay_trial(first_row, 1, 2, middle, PROBE_COUNT, trial);
+      if (trial.probe == 0) begin
+        low_edge = middle;
+        low = trial;
+      end
+      else begin
+        high_edge = middle;
+        high = trial;
+      end
+    end
+
+    replay_trial(first_row, 1, 2, low_edge, PROBE_STATUS, trial);
+    check_replay(trial, low, sweep);
+    if (trial.probe[4] !== 1'b0)
+      scoreboard::bench_fail($sformatf("%s: fail_seen read 1 at edge %0d, where FAIL_COUNT still read 0", sweep, low_edge));
+    replay_trial(first_row, 1, 2, high_edge, PROBE_STATUS, trial);
+    check_replay(trial, high, sweep);
+    if (trial.probe[4] !== 1'b1)
+      scoreboard::bench_fail($sformatf("%s: fail_seen read 0 at edge %0d, where FAIL_COUNT read %0d", sweep, high_edge, high.probe));
+  endtask
+
+  // Clear of fail_seen against the last record of a test. The last edge
+  // where a READ of FAIL_COUNT returns less than the DONE count is found by
+  // replay. A clear taken at that edge meets a record counted in the same
+  // cycle or later, so fail_seen must read 1 (the set wins), and a clear one
+  // edge later must leave it 0 (exact cycle, forced by replay).
+  task automatic sweep_status_clear(int first_row);
+    string sweep = $sformatf("clear of fail_seen at the last record, rows %0d to %0d", first_row, first_row + 3);
+    replay_t low;
+    replay_t high;
+    replay_t trial;
+    // first edge behind the 70 words of the test
+    int low_edge = 78;
+    int high_edge = 264;
+
+    replay_trial(first_row, 4, CHANNELS, low_edge, PROBE_COUNT, low);
+    replay_trial(first_row, 4, CHANNELS, high_edge, PROBE_COUNT, high);
+    if (low.probe >= low.total || high.probe != high.total) begin
+      scoreboard::bench_fail($sformatf("%s: last record outside edges %0d to %0d", sweep, low_edge, high_edge));
+      return;
+    end
+    while (high_edge - low_edge > 1) begin
+      int middle = (low_edge + high_edge) / 2;
+      replay_trial(first_row, 4, CHANNELS, middle, PROBE_COUNT, trial);
+      if (trial.probe < trial.total) begin
+        low_edge = middle;
+        low = trial;
+      end
+      else begin
+        high_edge = middle;
+        high = trial;
+      end
+    end
+
+    replay_trial(first_row, 4, CHANNELS, low_edge, PROBE_CLEAR, trial);
+    check_replay(trial, low, sweep);
+    if (trial.status[4] !== 1'b1)
+      scoreboard::bench_fail($sformatf("%s: fail_seen read 0 after a clear at edge %0d, where FAIL_COUNT read %0d of %0d",
+                                       sweep, low_edge, low.probe, low.total));
+    // invariant: a record counted after the READ that follows the clear
+    if (trial.probe < trial.total && trial.status[4] !== 1'b1)
+      scoreboard::bench_fail($sformatf("%s: fail_seen read 0, but FAIL_COUNT read %0d after the clear and %0d at DONE",
+                                       sweep, trial.probe, trial.total));
+    replay_trial(first_row, 4, CHANNELS, high_edge, PROBE_CLEAR, trial);
+    check_replay(trial, high, sweep);
+    if (trial.status[4] !== 1'b0)
+      scoreboard::bench_fail($sformatf("%s: fail_seen read 1 after a clear at edge %0d, behind every record", sweep, high_edge));
+  endtask
+
+  // READs of STATUS and FAIL_COUNT in turn while the first records are
+  // counted. The exact cycles are not known, so the invariant is checked: a
+  // READ of STATUS shows fail_seen only once FAIL_COUNT has counted, and
+  // shows it at the latest in the READ after one that counted.
+  task automatic fail_seen_reads();
+    int pairs = 24;
+    bit seen_clear = 0;
+    bit seen_set = 0;
+    scoreboard::send_write(REG_CONTROL, 0);
+    scoreboard::send_write(REG_STATUS, 32'h10);
+    settle("fail_seen clear");
+
+    begin_test(24, 1);
+    plan_fails(0, 10, 1, 3);
+    plan_fails(0, 16, 1, 1);
+    scoreboard::generate_pattern();
+    scoreboard::clear_plan();
+    scoreboard::send_batch(24);
+    reply_log.delete();
+    reply_logging = 1;
+    repeat (pairs) begin
+      scoreboard::send_read(REG_STATUS);
+      scoreboard::send_read(REG_FAIL_COUNT);
+    end
+    settle("READs of STATUS and FAIL_COUNT during records");
+    reply_logging = 0;
+
+    if (reply_log.size() != 2 * pairs) begin
+      scoreboard::bench_fail($sformatf("%0d replies logged, %0d sent", reply_log.size(), 2 * pairs));
+      return;
+    end
+    for (int k = 0; k < pairs; k++) begin
+      bit status_bit = reply_log[2 * k][4];
+      logic [31:0] count = reply_log[2 * k + 1][31:0];
+      if (status_bit)
+        seen_set = 1;
+      else
+        seen_clear = 1;
+      if (status_bit && count == 0)
+        scoreboard::bench_fail($sformatf("READ %0d: fail_seen read 1 before FAIL_COUNT counted a record", k));
+      if (k + 1 < pairs && count != 0 && !reply_log[2 * k + 2][4])
+        scoreboard::bench_fail($sformatf("READ %0d: fail_seen read 0 after FAIL_COUNT read %0d", k + 1, count));
+    end
+    if (!seen_clear || !seen_set)
+      scoreboard::bench_fail("the READs of STATUS did not straddle the first record");
+  endtask
+
+  // A clear at a pattern boundary while records of the pattern before are
+  // still written. The exact cycle of the WRITE is not known, so the
+  // invariant is checked: FAIL_COUNT grew after the READ behind the WRITE,
+  // so a record was counted after the clear and fail_seen must read 1.
+  task automatic fail_seen_boundary_clear();
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    scoreboard::send_write(REG_CONTROL, 0);
+    settle("configuration");
+
+    begin_test(20, 2);
+    plan_fails(0, 14, 6, CHANNELS);
+    scoreboard::generate_pattern();
+    scoreboard::clear_plan();
+    scoreboard::send_batch(20);
+    reply_log.delete();
+    reply_logging = 1;
+    scoreboard::send_read(REG_FAIL_COUNT);
+    scoreboard::send_write(REG_STATUS, 32'h10);
+    scoreboard::send_read(REG_FAIL_COUNT);
+    scoreboard::generate_pattern();
+    scoreboard::send_batch(20);
+    settle("clear at a pattern boundary");
+    reply_logging = 0;
+    count_before = reply_log[0][31:0];
+    count_after = reply_log[1][31:0];
+    scoreboard::send_read(REG_STATUS);
+    settle("fail_seen after the boundary clear");
+
+    if (count_after >= model_fail_count)
+      scoreboard::bench_fail($sformatf("boundary clear: FAIL_COUNT read %0d before and %0d after the clear, %0d at DONE, so no record was left to count",
+                                       count_before, count_after, model_fail_count));
+    else if (reply_values[REG_STATUS][4] !== 1'b1)
+      scoreboard::bench_fail($sformatf("boundary clear: fail_seen read 0, but FAIL_COUNT read %0d after the clear and %0d at DONE",
+                                       count_after, model_fail_count));
+  endtask
+
+  // WRITEs of STATUS and STARTs against a set fail_seen
+  task automatic fail_seen_writes();
+    scoreboard::send_write(REG_CONTROL, 0);
+    record_test("fail_seen set by a record");
+
+    // W1C of other bits keeps it
+    scoreboard::send_write(REG_STATUS, 32'h08);
+    scoreboard::send_read(REG_STATUS);
+    scoreboard::send_bad_opcode(4'hE, 60'(scoreboard::random64()));
+    scoreboard::send_write(REG_STATUS, 32'hFFFF_FFEF);
+    scoreboard::send_read(REG_STATUS);
+    void'(scoreboard::send_start(16, 1));
+    void'(scoreboard::send_start(20, 0));
+    scoreboard::send_read(REG_STATUS);
+    settle("WRITEs of STATUS with bit 4 clear, refused STARTs");
+
+    // an accepted START, a refused one and a clear in mid-pattern keep it
+    begin_test(20, 1);
+    scoreboard::send_read(REG_STATUS);
+    void'(scoreboard::send_start(17, 1));
+    scoreboard::generate_pattern();
+    scoreboard::send_batch(4, 8);
+    scoreboard::send_write(REG_STATUS, 32'h1E);
+    scoreboard::send_read(REG_STATUS);
+    scoreboard::send_batch(4);
+    settle("test without records");
+    scoreboard::send_read(REG_STATUS);
+    settle("fail_seen after a test without records");
+
+    // bit 4 alone clears it, and a test without records leaves it clear
+    scoreboard::send_write(REG_STATUS, 32'h10);
+    scoreboard::send_read(REG_STATUS);
+    begin_test(17, 1);
+    scoreboard::send_patterns(1, 17);
+    scoreboard::send_read(REG_STATUS);
+    settle("clear of fail_seen");
+    scoreboard::send_read(REG_STATUS);
+    settle("fail_seen after the clear");
+  endtask
+
+  // fail_seen through each reset, idle and in mid-test
+  task automatic fail_seen_resets();
+    logic [31:0] count;
+    int polls;
+    int target;
+    scoreboard::send_write(REG_CONTROL, 0);
+    scoreboard::send_write(REG_STATUS, 32'h1E);
+    settle("fail_seen clear");
+
+    // link reset alone when idle keeps it, clear or set
+    link_sync();
+    reset_pulse(1, 0, 80.0);
+    scoreboard::send_read(REG_STATUS);
+    settle("link reset, fail_seen clear");
+    record_test("fail_seen set");
+    link_sync();
+    reset_pulse(1, 0, 80.0);
+    scoreboard::send_read(REG_STATUS);
+    settle("link reset, fail_seen set");
+
+    // link reset in a test without records, waiting for its second pattern
+    begin_test(32, 2);
+    scoreboard::generate_pattern();
+    scoreboard::generate_pattern();
+    scoreboard::send_batch(16, 32);
+    target = shifts_seen[0] + 32;
+    while (shifts_seen[0] < target)
+      @(negedge clk_core);
+    link_sync();
+    reset_pulse(1, 0, 80.0);
+    scoreboard::send_read_all();
+    settle("link reset in a test, fail_seen set");
+
+    // Link reset after FAIL_COUNT has counted a record of the running test
+    // (invariant): that record set fail_seen before the flush, which keeps it.
+    scoreboard::send_write(REG_STATUS, 32'h1E);
+    begin_test(32, 2);
+    plan_fails(0, 2, 3, 4);
+    scoreboard::generate_pattern();
+    scoreboard::generate_pattern();
+    scoreboard::clear_plan();
+    scoreboard::send_batch(16, 32);
+    polls = 0;
+    do begin
+      read_reply(REG_FAIL_COUNT, count);
+      polls++;
+    end while (count == 0 && polls < 100);
+    if (count == 0)
+      scoreboard::bench_fail("no record counted before the link reset");
+    link_sync();
+    reset_pulse(1, 0, 80.0);
+    scoreboard::send_read(REG_STATUS);
+    scoreboard::send_read(REG_FAIL_COUNT);
+    settle("link reset after a counted record");
+    if (reply_values[REG_STATUS][4] !== 1'b1)
+      scoreboard::bench_fail($sformatf("fail_seen read 0 after a link reset, though FAIL_COUNT had read %0d", count));
+
+    // core reset when idle, with a READ on offer as the ports open
+    record_test("fail_seen set");
+    link_sync();
+    reset_pulse(0, 1, 100.0, 90.0);
+    scoreboard::send_read(REG_STATUS);
+    settle("core reset, fail_seen set");
+
+    // core reset with records flowing; 0 until a later test counts a record
+    record_test("fail_seen set");
+    begin_test(32, 2);
+    plan_flip_percent = 20;
+    scoreboard::generate_pattern();
+    scoreboard::generate_pattern();
+    scoreboard::clear_plan();
+    scoreboard::send_batch(16, 32);
+    target = shifts_seen[0] + 24;
+    while (shifts_seen[0] < target)
+      @(negedge clk_core);
+    link_sync();
+    reset_pulse(0, 1, 100.0, 90.0);
+    scoreboard::send_read(REG_STATUS);
+    settle("core reset in a test, fail_seen set");
+    begin_test(17, 1);
+    scoreboard::send_patterns(1, 17);
+    scoreboard::send_read(REG_STATUS);
+    settle("test without records after the core reset");
+    record_test("record after the core reset");
+
+    // both resets in a test
+    begin_test(32, 2);
+    plan_flip_percent = 20;
+    scoreboard::generate_pattern();
+    scoreboard::generate_pattern();
+    scoreboard::clear_plan();
+    scoreboard::send_batch(16, 32);
+    target = shifts_seen[0] + 24;
+    while (shifts_seen[0] < target)
+      @(negedge clk_core);
+    link_sync();
+    reset_pulse(1, 1, 80.0);
+    scoreboard::send_read_all();
+    settle("both resets in a test, fail_seen set");
+  endtask
+
+  // ---------------------------------------------------------------------
 
   initial begin
     rst_core_n = 0;
