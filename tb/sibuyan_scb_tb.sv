// Self-checking top-level testbench of the scan test bridge
module sibuyan_scb_tb;

  import scb_tb_pkg::*;

  localparam real LINK_PERIOD_NS = 20.0;

  logic        clk_core = 0;
  logic        clk_link = 0;
  logic        rst_core_n = 0;
  logic        rst_link_n = 0;
  logic        link_in_valid;
  logic [63:0] link_in_data;
  logic        link_in_ready;
  logic        link_out_valid;
  logic [63:0] link_out_data;
  logic        link_out_ready;
  logic        dft_mode;
  logic        dft_se;
  logic [15:0] dft_si;
  logic [15:0] dft_so;
  logic [63:0] ch_si [CHANNELS];
  logic [63:0] ch_so [CHANNELS];
  logic        ch_se [CHANNELS];
  logic        ch_ce [CHANNELS];

  real         period_ns;
  string       test_name;
  string       reset_order;
  int          seed;
  real         watchdog_ns;

  sibuyan_scb dut (
    .clk_core       (clk_core),
    .clk_link       (clk_link),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .link_in_valid  (link_in_valid),
    .link_in_data   (link_in_data),
    .link_in_ready  (link_in_ready),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .link_out_ready (link_out_ready),
    .dft_mode       (dft_mode),
    .dft_se         (dft_se),
    .dft_si         (dft_si),
    .dft_so         (dft_so),
    .ch0_si (ch_si[0]),  .ch0_so (ch_so[0]),  .ch0_se (ch_se[0]),  .ch0_ce (ch_ce[0]),
    .ch1_si (ch_si[1]),  .ch1_so (ch_so[1]),  .ch1_se (ch_se[1]),  .ch1_ce (ch_ce[1]),
    .ch2_si (ch_si[2]),  .ch2_so (ch_so[2]),  .ch2_se (ch_se[2]),  .ch2_ce (ch_ce[2]),
    .ch3_si (ch_si[3]),  .ch3_so (ch_so[3]),  .ch3_se (ch_se[3]),  .ch3_ce (ch_ce[3]),
    .ch4_si (ch_si[4]),  .ch4_so (ch_so[4]),  .ch4_se (ch_se[4]),  .ch4_ce (ch_ce[4]),
    .ch5_si (ch_si[5]),  .ch5_so (ch_so[5]),  .ch5_se (ch_se[5]),  .ch5_ce (ch_ce[5]),
    .ch6_si (ch_si[6]),  .ch6_so (ch_so[6]),  .ch6_se (ch_se[6]),  .ch6_ce (ch_ce[6]),
    .ch7_si (ch_si[7]),  .ch7_so (ch_so[7]),  .ch7_se (ch_se[7]),  .ch7_ce (ch_ce[7]),
    .ch8_si (ch_si[8]),  .ch8_so (ch_so[8]),  .ch8_se (ch_se[8]),  .ch8_ce (ch_ce[8]),
    .ch9_si (ch_si[9]),  .ch9_so (ch_so[9]),  .ch9_se (ch_se[9]),  .ch9_ce (ch_ce[9]),
    .ch10_si(ch_si[10]), .ch10_so(ch_so[10]), .ch10_se(ch_se[10]), .ch10_ce(ch_ce[10]),
    .ch11_si(ch_si[11]), .ch11_so(ch_so[11]), .ch11_se(ch_se[11]), .ch11_ce(ch_ce[11]),
    .ch12_si(ch_si[12]), .ch12_so(ch_so[12]), .ch12_se(ch_se[12]), .ch12_ce(ch_ce[12]),
    .ch13_si(ch_si[13]), .ch13_so(ch_so[13]), .ch13_se(ch_se[13]), .ch13_ce(ch_ce[13])
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : core_group
    scb_core_group #(.CHANNEL(c)) model (
      .clk_core     (clk_core),
      .rst_core_n   (rst_core_n),
      .rst_link_n   (rst_link_n),
      .scan_in      (ch_si[c]),
      .scan_out     (ch_so[c]),
      .scan_enable  (ch_se[c]),
      .clock_enable (ch_ce[c])
    );
  end

  scb_link_driver link (
    .clk_link  (clk_link),
    .rst_link_n(rst_link_n),
    .rst_core_n(rst_core_n),
    .in_valid  (link_in_valid),
    .in_data   (link_in_data),
    .in_ready  (link_in_ready),
    .out_valid (link_out_valid),
    .out_data  (link_out_data),
    .out_ready (link_out_ready)
  );

  // ---------------------------------------------------------------------
  // clocks and watchdog

  // Core edges fall at 0.37 ns plus multiples of half a period and link
  // edges on multiples of 10 ns, so bench events at x.5 ns never meet one.
  initial begin
    clk_core = 0;
    #0.37;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_link = 0;
    forever begin
      #(LINK_PERIOD_NS / 2.0);
      clk_link = ~clk_link;
    end
  end

  initial begin
    #1;
    #(watchdog_ns);
    scoreboard::bench_fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_bench();
  end

  // ---------------------------------------------------------------------
  // common steps

  task automatic finish_bench();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in test %s", failures, test_name);
    $finish;
  endtask

  function automatic bit busy();
    if (link_queue.size() > 0 || expected_replies.size() > 0 || expected_records.size() > 0 || notice_pending)
      return 1;
    foreach (core_events[c])
      if (core_events[c].size() > 0)
        return 1;
    return 0;
  endfunction

  // wait until every queued word is sent and every expected word and shift seen
  task automatic settle(string step, real timeout_ns = 100000.0);
    real limit = $realtime + timeout_ns;
    while (busy()) begin
      if ($realtime > limit) begin
        scoreboard::bench_fail($sformatf("%s: stuck with %0d words to send, %0d replies, %0d records and %0d shifts of channel 0 outstanding%s",
                             step, link_queue.size(), expected_replies.size(), expected_records.size(),
                             core_events[0].size(), notice_pending ? ", NOTICE missing" : ""));
        finish_bench();
      end
      @(negedge clk_link);
    end
    repeat (8)
      @(negedge clk_link);
    #1.5;
  endtask

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  // Places the caller just after a link negedge; x.5 ns keeps it off every edge.
  task automatic link_sync();
    @(negedge clk_link);
    #1.5;
  endtask

  task automatic begin_test(int length, int count);
    foreach (core_events[c])
      if (core_events[c].size() > 0)
        scoreboard::bench_fail("bench: a test began with shifts of the previous one outstanding");
    scoreboard::sync_chains();
    if (!scoreboard::send_start(length, count))
      scoreboard::bench_fail("bench: the model refused a START");
  endtask

  function automatic void clear_status();
    scoreboard::send_write(REG_STATUS, 32'hE);
  endfunction

  function automatic logic [31:0] sparse_mask();
    return 32'(scoreboard::random64() & scoreboard::random64() & scoreboard::random64());
  endfunction

  // An optional READ is queued 'access_ns' into the pulse, so that it is on
  // offer when the ports open.
  task automatic reset_pulse(bit link, bit core, real length_ns, real access_ns = -1.0);
    int aborted = test_number;
    scoreboard::reset_begin(link, core);
    if (link)
      rst_link_n = 0;
    if (core) begin
      rst_core_n = 0;
      scoreboard::flush_core_events(aborted);
    end
    else
      fork
        begin
          repeat (8)
            @(posedge clk_core);
          scoreboard::flush_core_events(aborted);
        end
      join_none
    if (access_ns >= 0.0) begin
      #(access_ns);
      scoreboard::send_read(REG_STATUS);
      #(length_ns - access_ns);
    end
    else
      #(length_ns);
    if (link)
      rst_link_n = 1;
    if (core)
      rst_core_n = 1;
  endtask

  task automatic power_up();
    scoreboard::reset_begin(1, 1);
    rst_core_n = 0;
    rst_link_n = 0;
    case (reset_order)
      "link_first": begin
        #100.5 rst_link_n = 1;
        #500.0 rst_core_n = 1;
      end
      "core_first": begin
        #100.5 rst_core_n = 1;
        #500.0 rst_link_n = 1;
      end
      default: begin
        #100.5;
        rst_core_n = 1;
        rst_link_n = 1;
      end
    endcase
    settle("power-up");
  endtask

  // wait until the word before 'words' was accepted and return the time of the
  // edge that accepts the next one
  task automatic wait_last_word(int words, output real edge_ns);
    real limit = $realtime + 20000.0;
    forever begin
      link_sync();
      if (words_accepted == words - 1 && link.in_valid && link.sampled_in_ready)
        break;
      if ($realtime > limit || words_accepted >= words) begin
        scoreboard::bench_fail($sformatf("bench: word %0d not seen on its way in", words));
        finish_bench();
      end
    end
    edge_ns = $realtime + 8.5;
  endtask

  // ---------------------------------------------------------------------
  // workload: buffered burst and sustained streaming

  task automatic test_workload();
    power_up();
    scoreboard::send_read_all();
    clear_status();
    for (int c = 0; c < CHANNELS; c += 3)
      scoreboard::send_write(REG_MASK_LO + c, sparse_mask());
    settle("configuration");

    scoreboard::send_write(REG_CONTROL, 0);
    begin_test(64, 3);
    plan_measure = 1;
    scoreboard::send_patterns(3, 16);
    settle("buffered burst");

    scoreboard::clear_plan();
    plan_flip_percent = 2;
    plan_defect_percent = 2;
    plan_code_percent = 20;
    begin_test(40, 2);
    scoreboard::send_patterns(2, 40);
    settle("buffered test with fails");

    scoreboard::send_write(REG_CONTROL, 1);
    begin_test(48, 4);
    plan_measure = 2;
    scoreboard::send_patterns(4, 3);
    settle("streaming");
    scoreboard::clear_plan();

    scoreboard::send_read_all();
    settle("final reads");

    $display("FIGURE buffer_clocks_per_shift %0.3f", buffer_figure);
    $display("FIGURE stream_clocks_per_shift %0.3f", stream_figure);
    $display("FIGURE cycles %0d", longint'($realtime / period_ns));
    if (buffer_figure == 0.0 || buffer_figure > 1.0 + 1.0e-9)
      scoreboard::bench_fail($sformatf("buffer_clocks_per_shift %0.3f, limit 1.0", buffer_figure));
    if (stream_figure == 0.0 || stream_figure > 7.0 + 1.0e-9)
      scoreboard::bench_fail($sformatf("stream_clocks_per_shift %0.3f, limit 7.0", stream_figure));
  endtask

  // ---------------------------------------------------------------------
  // idle: a short test, then the link at rest

  task automatic test_idle();
    int idle_shifts;
    int idle_words;
    power_up();
    clear_status();
    for (int c = 0; c < CHANNELS; c++)
      scoreboard::send_write(REG_MASK_HI + c, sparse_mask());
    scoreboard::send_write(REG_CONTROL, 1);
    begin_test(20, 2);
    plan_flip_percent = 5;
    scoreboard::send_patterns(2, 4);
    settle("test before idle");
    scoreboard::clear_plan();

    wait_ns(1000.0);
    idle_shifts = shifts_seen[0];
    idle_words = words_accepted;
    $display("FIGURE idle_start_ns %0.0f", $realtime);
    wait_ns(20000.0);
    $display("FIGURE idle_end_ns %0.0f", $realtime);
    if (shifts_seen[0] != idle_shifts || words_accepted != idle_words)
      scoreboard::bench_fail("the bridge moved in the idle window");

    scoreboard::send_read_all();
    begin_test(17, 1);
    plan_flip_percent = 10;
    scoreboard::send_patterns(1, 17);
    settle("after idle");
  endtask

  // ---------------------------------------------------------------------
  // refused packets

  task automatic test_errors();
    logic [3:0] opcodes [7] = '{4'h0, 4'h5, 4'h7, 4'h8, 4'hA, 4'hC, 4'hF};
    power_up();
    clear_status();
    scoreboard::send_write(REG_MASK_LO + 2, 32'h0000_00F0);
    settle("configuration");

    foreach (opcodes[k])
      scoreboard::send_bad_opcode(opcodes[k], k == 0 ? 60'h0 : 60'(scoreboard::random64()));
    scoreboard::send_write(8'h06, 32'h1);
    scoreboard::send_write(REG_MASK_LO + CHANNELS, 32'h1);
    scoreboard::send_write(REG_MASK_HI + CHANNELS + 1, 32'h1);
    scoreboard::send_write(8'hFF, 32'h1);
    scoreboard::send_read(8'h0F);
    scoreboard::send_read(8'h1F);
    scoreboard::send_read(8'h30);
    void'(scoreboard::send_start(16, 1));
    void'(scoreboard::send_start(513, 1));
    void'(scoreboard::send_start(17, 0));
    void'(scoreboard::send_start(0, 3));
    scoreboard::send_refused_rows(2);
    scoreboard::send_refused_rows(0);
    scoreboard::send_read_all();
    settle("errors with no test");

    // a START refused for its length leaves no test behind for its rows
    void'(scoreboard::send_start(16, 1));
    scoreboard::send_refused_rows(16);
    void'(scoreboard::send_start(513, 1));
    scoreboard::send_refused_rows(3);
    scoreboard::send_read_all();
    settle("rows after refused STARTs");

    // errors in the middle of a buffer-mode pattern
    scoreboard::send_write(REG_CONTROL, 0);
    begin_test(20, 2);
    plan_flip_percent = 5;
    scoreboard::generate_pattern();
    scoreboard::send_batch(5, 10);
    scoreboard::send_write(REG_MASK_LO + 2, 32'hFFFF_0000);
    void'(scoreboard::send_start(20, 1));
    scoreboard::send_refused_rows(0);
    scoreboard::send_refused_rows(31);
    scoreboard::send_read_value(REG_OCCUPANCY, 10);
    scoreboard::send_read_value(REG_STATUS, 32'h9, 32'h9);
    scoreboard::send_read(REG_MASK_LO + 2);
    scoreboard::send_batch(4);
    scoreboard::send_refused_rows(21);

    // a WRITE at a pattern boundary is taken
    scoreboard::send_write(REG_MASK_LO + 2, 32'h0F0F_0F0F);
    scoreboard::send_read(REG_MASK_LO + 2);
    scoreboard::send_patterns(1, 7);
    scoreboard::send_refused_rows(1);
    settle("errors in a test");
    scoreboard::send_read_all();
    settle("registers after the test");

    // the longest pattern fills the buffer before it starts
    begin_test(512, 1);
    plan_flip_percent = 1;
    scoreboard::generate_pattern();
    scoreboard::send_batch(320, 511);
    scoreboard::send_read_value(REG_OCCUPANCY, 511);
    scoreboard::send_batch(1);
    scoreboard::clear_plan();
    scoreboard::send_refused_rows(70);
    settle("pattern of 512 rows");
    scoreboard::send_read_all();
    settle("registers after 512 rows");
  endtask

  // ---------------------------------------------------------------------
  // back-pressure on link_out

  task automatic test_backpressure();
    int count_before;
    int count_after;
    real limit;
    power_up();
    clear_status();
    scoreboard::send_write(REG_CONTROL, 0);
    settle("configuration");

    // fail buffer full: the engine must stall and lose no record
    out_ready_mode = 1;
    begin_test(40, 3);
    plan_fail_every_shift = (1 << 3) | (1 << 9);
    plan_fail_patterns = 2;
    plan_flip_percent = 5;
    scoreboard::send_patterns(3, 8);
    scoreboard::clear_plan();
    limit = $realtime + 20000.0;
    while (link_queue.size() > 0 && $realtime < limit)
      @(negedge clk_link);
    wait_ns(2000.0);
    count_before = shifts_seen[0];
    wait_ns(1000.0);
    count_after = shifts_seen[0];
    if (count_after != count_before || count_after >= 120 || link_queue.size() > 0)
      scoreboard::bench_fail($sformatf("engine did not stall on a full fail buffer (%0d then %0d shifts)", count_before, count_after));
    scoreboard::send_read(REG_STATUS);
    wait_ns(1000.0);

    // 50 link cycles without ready in the middle of the burst
    count_before = records_seen;
    out_ready_mode = 0;
    limit = $realtime + 20000.0;
    while (records_seen < count_before + 30 && $realtime < limit)
      @(negedge clk_link);
    out_ready_mode = 1;
    repeat (50)
      @(negedge clk_link);
    scoreboard::send_read(REG_STATUS);
    out_ready_mode = 0;
    settle("fail burst");
    scoreboard::send_read_all();
    settle("registers after the burst");

    // random ready in stream mode
    out_ready_mode = 2;
    link_gap_percent = 30;
    scoreboard::send_write(REG_CONTROL, 1);
    begin_test(24, 3);
    scoreboard::send_read_value(REG_FAIL_COUNT, 0);
    scoreboard::send_read_value(REG_PATTERNS_DONE, 0);
    scoreboard::send_read_value(REG_OCCUPANCY, 0);
    plan_flip_percent = 15;
    plan_defect_percent = 10;
    plan_fail_every_shift = 1 << 13;
    scoreboard::send_patterns(3, 4);
    scoreboard::clear_plan();
    settle("stream with random ready");
    out_ready_mode = 0;
    link_gap_percent = 0;

    // replies wait in the decoder, which then stops taking words
    out_ready_mode = 1;
    repeat (64)
      scoreboard::send_read(REG_ID);
    wait_ns(3000.0);
    if (link_queue.size() == 0 || link.ready_low_cycles < 20)
      scoreboard::bench_fail($sformatf("link_in_ready did not fall with replies waiting (%0d words left)", link_queue.size()));
    out_ready_mode = 3;
    settle("replies under back-pressure");
    out_ready_mode = 0;
    scoreboard::send_read_all();
    settle("final reads");
  endtask

  // ---------------------------------------------------------------------
  // masks, compare and compactor

  task automatic test_masks();
    power_up();
    clear_status();
    scoreboard::send_write(REG_MASK_LO + 0, 32'hFFFF_FFFF);
    scoreboard::send_write(REG_MASK_HI + 0, 32'hFFFF_FFFF);
    scoreboard::send_write(REG_MASK_LO + 1, 32'h0000_0020);
    for (int c = 2; c < CHANNELS; c++) begin
      if (c == 7)
        continue;
      scoreboard::send_write(REG_MASK_LO + c, sparse_mask());
      scoreboard::send_write(REG_MASK_HI + c, sparse_mask());
    end
    scoreboard::send_write(REG_CONTROL, 0);
    scoreboard::send_read_all();
    settle("static masks");

    // every mask code, compare off, reserved bits and a forced first cell
    begin_test(28, 3);
    plan_code_sweep = 1;
    plan_flip_percent = 10;
    plan_defect_percent = 20;
    plan_compare_off_percent = 20;
    plan_reserved_bits = 1;
    plan_force_channel = 5;
    plan_force_chain = 2;
    plan_force_row = 28 - CHAIN_LENGTH;
    for (int n = 0; n < 28; n++)
      plan_defects.push_back('{pattern: 0, row: n, channel: 1, invert: 64'h20, flip: 8'h0});
    scoreboard::send_patterns(3, 7);
    settle("mask codes");
    scoreboard::clear_plan();

    // shared compactor pairs: an error in both chains cancels, in one shows
    begin_test(20, 2);
    for (int k = 0; k < 8; k++) begin
      logic [63:0] both;
      both = '0;
      both[7 * k] = 1'b1;
      both[56 + k] = 1'b1;
      plan_defects.push_back('{pattern: 0, row: 2 + k, channel: 7, invert: both, flip: 8'h0});
      plan_defects.push_back('{pattern: 1, row: 2 + k, channel: 7, invert: 64'h1 << (56 + k), flip: 8'h0});
    end
    scoreboard::send_patterns(2, 20);
    settle("compactor pairs");
    scoreboard::clear_plan();

    // end_of_test in stream mode, then a test that unloads the chains
    scoreboard::send_write(REG_CONTROL, 1);
    begin_test(20, 2);
    plan_end_of_test = 1;
    plan_flip_percent = 10;
    plan_compare_off_percent = 50;
    scoreboard::send_patterns(2, 5);
    settle("end of test");
    scoreboard::clear_plan();
    begin_test(17, 1);
    plan_defect_percent = 30;
    plan_code_percent = 50;
    scoreboard::send_patterns(1, 17);
    settle("unload");
    scoreboard::clear_plan();
    scoreboard::send_read_all();
    settle("final reads");
  endtask

  // ---------------------------------------------------------------------
  // configuration ordering and mode changes

  task automatic test_config_order();
    real limit;
    int count_before;
    power_up();
    clear_status();
    for (int c = 0; c < CHANNELS; c++)
      scoreboard::send_write(REG_MASK_LO + c, sparse_mask());
    scoreboard::send_write(REG_CONTROL, 0);
    settle("configuration");

    // test A queued, then a mask change at a pattern boundary
    begin_test(24, 4);
    plan_flip_percent = 3;
    plan_defect_percent = 5;
    scoreboard::send_patterns(2, 12);
    scoreboard::send_write(REG_MASK_LO + 3, ~model_mask_lo[3]);
    scoreboard::send_write(REG_MASK_HI + 3, 32'hFFFF_0000);
    scoreboard::send_read(REG_MASK_LO + 3);
    scoreboard::send_patterns(2, 12);
    settle("test A");
    scoreboard::clear_plan();

    // test B fills the pattern buffer while link_out is stalled
    out_ready_mode = 1;
    begin_test(64, 10);
    plan_fail_every_shift = '1;
    plan_fail_patterns = 1;
    plan_fail_rows = 20;
    scoreboard::send_patterns(1, 16);
    scoreboard::clear_plan();
    plan_defect_percent = 2;
    scoreboard::send_patterns(8, 16);
    scoreboard::send_write(REG_MASK_HI + 5, ~model_mask_hi[5]);
    scoreboard::send_write(REG_MASK_LO + 5, 32'hAAAA_5555);
    scoreboard::send_read(REG_MASK_HI + 5);
    scoreboard::send_patterns(1, 16);
    scoreboard::clear_plan();
    limit = $realtime + 80000.0;
    while (!(link_queue.size() > 0 && link.ready_low_cycles > 100) && $realtime < limit)
      @(negedge clk_link);
    if ($realtime >= limit)
      scoreboard::bench_fail("link_in_ready did not fall with the pattern buffer full");
    count_before = shifts_seen[0];
    wait_ns(1000.0);
    if (shifts_seen[0] != count_before)
      scoreboard::bench_fail("engine shifted with the fail buffer full");
    out_ready_mode = 0;
    settle("test B", 200000.0);

    // mode changes between tests
    scoreboard::send_write(REG_CONTROL, 1);
    begin_test(20, 2);
    plan_flip_percent = 5;
    scoreboard::send_patterns(2, 4);
    settle("stream after buffer");
    scoreboard::send_write(REG_CONTROL, 0);
    scoreboard::send_read(REG_CONTROL);
    begin_test(20, 2);
    scoreboard::send_patterns(2, 10);
    settle("buffer after stream");
    scoreboard::send_write(REG_CONTROL, 1);
    begin_test(17, 1);
    scoreboard::send_patterns(1, 3);
    settle("stream again");
    scoreboard::clear_plan();
    scoreboard::send_read_all();
    settle("final reads");
  endtask

  // ---------------------------------------------------------------------
  // each reset alone in the middle of traffic

  task automatic test_resets();
    int target;
    real edge_ns;
    power_up();
    clear_status();
    for (int c = 0; c < CHANNELS; c++)
      scoreboard::send_write(REG_MASK_LO + c, sparse_mask());
    scoreboard::send_write(REG_CONTROL, 1);
    settle("configuration");

    // core reset after data word 5 of a 3-row packet
    begin_test(20, 1);
    scoreboard::generate_pattern();
    scoreboard::send_batch(3, 6);
    target = words_accepted + 1 + 13 + 6;
    wait_last_word(target, edge_ns);
    wait_ns(edge_ns - $realtime + 3.5);
    reset_pulse(0, 1, 80.0);
    scoreboard::send_read(REG_STATUS);
    scoreboard::send_read_all();
    settle("core reset in a packet");

    // an access in the first cycle after a core reset
    clear_status();
    scoreboard::send_write(REG_MASK_HI + 4, 32'h1234_5678);
    settle("configuration");
    link_sync();
    reset_pulse(0, 1, 100.0, 90.0);
    scoreboard::send_read_all();
    settle("access after core reset");

    // link reset with records queued
    clear_status();
    scoreboard::send_write(REG_MASK_LO + 6, 32'h8000_0001);
    scoreboard::send_write(REG_CONTROL, 0);
    settle("configuration");
    out_ready_mode = 1;
    begin_test(30, 2);
    plan_fail_every_shift = 1 << 4;
    scoreboard::send_patterns(2, 10);
    scoreboard::clear_plan();
    wait_ns(3000.0);
    if (shifts_seen[0] == 0)
      scoreboard::bench_fail("no shift before the link reset");
    link_sync();
    reset_pulse(1, 0, 80.0, 10.0);
    out_ready_mode = 0;
    scoreboard::send_read_all();
    settle("link reset with records queued");

    clear_status();
    begin_test(20, 2);
    plan_flip_percent = 5;
    scoreboard::send_patterns(2, 5);
    settle("test after link reset");
    scoreboard::clear_plan();

    // link reset with the bridge idle for long
    wait_ns(5000.0);
    link_sync();
    reset_pulse(1, 0, 80.0);
    scoreboard::send_read_all();
    settle("link reset when idle");

    // link reset held for 10 us
    link_sync();
    reset_pulse(1, 0, 10000.0);
    scoreboard::send_read(REG_STATUS);
    settle("long link reset");

    // core reset in a running buffer-mode test with records flowing
    scoreboard::send_write(REG_CONTROL, 0);
    begin_test(40, 3);
    plan_flip_percent = 20;
    scoreboard::send_patterns(3, 10);
    scoreboard::clear_plan();
    wait_ns(6000.0);
    link_sync();
    reset_pulse(0, 1, 80.0);
    scoreboard::send_read_all();
    settle("core reset in a test");

    // both resets together in a running stream-mode test
    scoreboard::send_write(REG_CONTROL, 1);
    begin_test(20, 3);
    plan_flip_percent = 20;
    scoreboard::send_patterns(3, 4);
    scoreboard::clear_plan();
    wait_ns(2000.0);
    link_sync();
    reset_pulse(1, 1, 80.0);
    scoreboard::send_read_all();
    settle("both resets in a test");

    clear_status();
    begin_test(20, 1);
    plan_defect_percent = 10;
    scoreboard::send_patterns(1, 5);
    settle("test after the resets");
  endtask

  // ---------------------------------------------------------------------
  // resets at their minimum length across the clock crossing

  task automatic sweep_point(bit link, bit core, bit row_write, real delay);
    int channel = scoreboard::random_below(CHANNELS);
    logic [31:0] old_mask;
    logic [31:0] new_mask;
    real edge_ns;
    int target;

    clear_status();
    if (row_write) begin
      scoreboard::send_write(REG_CONTROL, 1);
      begin_test(17, 1);
      scoreboard::send_read(REG_STATUS);
      settle("sweep set-up");
      scoreboard::generate_pattern();
      scoreboard::send_batch(1, 1);
      target = words_accepted + 5;
    end
    else begin
      settle("sweep set-up");
      old_mask = model_mask_lo[channel];
      new_mask = 32'(scoreboard::random64());
      scoreboard::send_write(REG_MASK_LO + channel, new_mask);
      target = words_accepted + 1;
    end

    wait_last_word(target, edge_ns);
    wait_ns(edge_ns - $realtime + delay);
    reset_pulse(link, core, 80.0);

    if (row_write || core)
      scoreboard::send_read(REG_MASK_LO + channel);
    else begin
      scoreboard::push_word(read_word(REG_MASK_LO + channel));
      scoreboard::expect_reply_either(reply_word(REG_MASK_LO + channel, new_mask), reply_word(REG_MASK_LO + channel, old_mask));
    end
    scoreboard::send_read(REG_OCCUPANCY);
    scoreboard::send_read(REG_STATUS);
    scoreboard::send_read(REG_CONTROL);
    settle($sformatf("sweep %s%s reset %0.1f ns after the %s", link ? "link" : "", core ? " core" : "",
                     delay, row_write ? "row" : "configuration write"));
    if (!row_write && !core)
      model_mask_lo[channel] = reply_values[REG_MASK_LO + channel];
  endtask

  // a second reset 'gap' ns after the first one ends, in or after its handshake
  task automatic double_reset(bit link_first, real gap);
    int channel = scoreboard::random_below(CHANNELS);
    link_sync();
    reset_pulse(link_first, !link_first, 80.0);
    wait_ns(gap);
    reset_pulse(!link_first, link_first, 80.0);
    scoreboard::send_read(REG_STATUS);
    scoreboard::send_read(REG_MASK_LO + channel);
    scoreboard::send_read(REG_OCCUPANCY);
    settle($sformatf("%s reset %0.1f ns after a %s reset", link_first ? "core" : "link", gap,
                     link_first ? "link" : "core"));
    scoreboard::send_write(REG_MASK_LO + channel, 32'(scoreboard::random64()));
  endtask

  task automatic test_reset_sweep();
    power_up();
    for (int c = 0; c < CHANNELS; c++)
      scoreboard::send_write(REG_MASK_LO + c, 32'(scoreboard::random64()));
    settle("configuration");

    for (int d = 0; d < 80; d++) begin
      sweep_point(1, 0, 0, d + 0.5);
      sweep_point(1, 0, 1, d + 0.5);
    end
    for (int d = 0; d < 80; d += 3) begin
      sweep_point(0, 1, 0, d + 0.5);
      sweep_point(0, 1, 1, d + 1.5);
      sweep_point(1, 1, 0, d + 2.5);
      sweep_point(1, 1, 1, d + 3.5);
    end
    for (int gap = 0; gap < 400; gap += 13) begin
      double_reset(1, gap);
      double_reset(0, gap + 3);
    end

    clear_status();
    scoreboard::send_write(REG_CONTROL, 0);
    begin_test(20, 2);
    plan_flip_percent = 10;
    scoreboard::send_patterns(2, 8);
    settle("test after the sweep");
    scoreboard::send_read_all();
    settle("final reads");
  endtask

  // ---------------------------------------------------------------------
  // random start state

  task automatic short_traffic(string step);
    clear_status();
    for (int c = 0; c < CHANNELS; c += 2)
      scoreboard::send_write(REG_MASK_HI + c, sparse_mask());
    scoreboard::send_write(REG_CONTROL, test_number % 2);
    begin_test(20, 2);
    plan_flip_percent = 8;
    scoreboard::send_patterns(2, 4);
    scoreboard::clear_plan();
    scoreboard::send_read_all();
    settle(step);
  endtask

  task automatic test_random_start();
    power_up();
    scoreboard::send_read_all();
    settle("registers after power-up");
    short_traffic("traffic after power-up");

    scoreboard::send_write(REG_CONTROL, 1);
    begin_test(20, 3);
    plan_flip_percent = 8;
    scoreboard::send_patterns(3, 4);
    scoreboard::clear_plan();
    wait_ns(1500.0);
    link_sync();
    reset_pulse(1, 0, 80.0);
    scoreboard::send_read_all();
    settle("link reset");
    short_traffic("traffic after the link reset");

    scoreboard::send_write(REG_CONTROL, 0);
    begin_test(20, 3);
    plan_flip_percent = 8;
    scoreboard::send_patterns(3, 4);
    scoreboard::clear_plan();
    wait_ns(1500.0);
    link_sync();
    reset_pulse(0, 1, 80.0);
    scoreboard::send_read_all();
    settle("core reset");
    short_traffic("traffic after the core reset");
  endtask

  // ---------------------------------------------------------------------

  initial begin
    rst_core_n = 0;
    rst_link_n = 0;
    dft_mode = 0;
    dft_se = 0;
    dft_si = '0;
    for (int c = 0; c < CHANNELS; c++)
      core_events[c].delete();
    scoreboard::init_model();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("order=%s", reset_order))
      reset_order = "both";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    core_period_ns = period_ns;
    scoreboard::seed_random(longint'(seed));
    for (int c = 0; c < CHANNELS; c++)
      for (int j = 0; j < 64; j++)
        core_chains[c][j] = CHAIN_LENGTH'(scoreboard::random64());
    watchdog_ns = 400000.0;
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "masks": test_masks();
      "config_order": test_config_order();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "random_start": test_random_start();
      default: scoreboard::bench_fail($sformatf("unknown test %s", test_name));
    endcase

    foreach (core_events[c])
      if (core_events[c].size() > 0)
        scoreboard::bench_fail($sformatf("channel %0d: %0d shifts never seen", c, core_events[c].size()));
    finish_bench();
  end

endmodule
