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
  string       test_list;
  string       test_name;
  string       reset_order;
  int          seed;
  real         watchdog_ns;
  real         watchdog_end_ns;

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

  // the end moves on with each test of a run
  initial begin
    #1;
    while ($realtime < watchdog_end_ns)
      #(watchdog_end_ns - $realtime);
    scoreboard::bench_fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_bench();
  end

  // ---------------------------------------------------------------------
  // common steps

  task automatic finish_bench();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in test %s", failures, test_list);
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

  function automatic string outstanding(string step);
    string notice = "";
    if (notice_pending)
      notice = ", NOTICE missing";
    return $sformatf("%s: stuck with %0d words to send, %0d replies, %0d records and %0d shifts of channel 0 outstanding%s",
                     step, link_queue.size(), expected_replies.size(), expected_records.size(),
                     core_events[0].size(), notice);
  endfunction

  // wait until every queued word is sent and every expected word and shift seen
  task automatic settle(string step, real timeout_ns = 100000.0);
    real limit = $realtime + timeout_ns;
    while (busy()) begin
      if ($realtime > limit) begin
        scoreboard::bench_fail(outstanding(step));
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
    // The core side sees the link side's stop after two synchronizer stages
    // and leaves RUN at the third core edge, so chN_se and chN_ce are low
    // from the fourth edge on. Later shifts of the aborted test are unexpected.
    else
      fork
        begin
          repeat (4)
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

    // 64-row patterns, so that one figure serves both grades
    scoreboard::send_write(REG_CONTROL, 1);
    begin_test(64, 3);
    plan_measure = 2;
    scoreboard::send_patterns(3, 3);
    settle("streaming");
    scoreboard::clear_plan();

    scoreboard::send_read_all();
    settle("final reads");

    $display("FIGURE buffer_clocks_per_shift %0.3f", buffer_figure);
    $display("FIGURE stream_clocks_per_shift %0.3f", stream_figure);
    $display("FIGURE cycles %0d", longint'($realtime / period_ns));
    if (buffer_figure == 0.0 || buffer_figure > 1.0 + 1.0e-9)
      scoreboard::bench_fail($sformatf("buffer_clocks_per_shift %0.3f, limit 1.0", buffer_figure));
    if (stream_figure == 0.0 || stream_figure > stream_limit + 1.0e-9)
      scoreboard::bench_fail($sformatf("stream_clocks_per_shift %0.3f, limit %0.2f at %0d MHz", stream_figure,
                                       stream_limit, grade_mhz));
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

    // Seven opcodes in eight rounds bring each of them through every entry
    // of the eight-word transmit FIFO.
    repeat (8)
      foreach (opcodes[k])
        scoreboard::send_bad_opcode(opcodes[k], 60'(scoreboard::random64()));
    settle("error words through every transmit entry");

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

    // From an idle bridge, every row in a packet of its own, each followed at
    // once by a packet one row longer than the rest of the test, which must be
    // refused whole. The count of rows still expected is then checked at every
    // row, including the first one written into an empty buffer.
    begin_test(17, 2);
    plan_flip_percent = 2;
    repeat (2)
      scoreboard::generate_pattern();
    scoreboard::clear_plan();
    for (int left = 33; left >= 0; left--) begin
      int last_count;
      real limit = $realtime + 20000.0;
      scoreboard::send_batch(1, 1);
      scoreboard::send_refused_rows(left + 1);
      last_count = words_accepted + link_queue.size();
      while (words_accepted < last_count && $realtime < limit)
        @(negedge clk_link);
      repeat (40)
        if (expected_replies.size() > 0)
          @(negedge clk_link);
      if (expected_replies.size() > 0) begin
        scoreboard::bench_fail($sformatf("ROWS of %0d rows with %0d rows still expected: no ERROR word", left + 1, left));
        finish_bench();
      end
    end
    settle("rows up to the last one expected");
    scoreboard::send_read_all();
    settle("registers after rows one by one");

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

    // The rows still expected pass 1024 here, so a packet one row too long
    // near the end checks the upper part of that count.
    begin_test(400, 3);
    plan_flip_percent = 1;
    repeat (3)
      scoreboard::generate_pattern();
    scoreboard::clear_plan();
    scoreboard::send_batch(50, 1100);
    scoreboard::send_refused_rows(101);
    scoreboard::send_batch(50);
    settle("test of 1200 rows", 200000.0);
    scoreboard::send_read_all();
    settle("registers after 1200 rows");

    fail_seen_writes();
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

    // A full transmit FIFO gives up one word at a time while a reply and a
    // record both wait, so the two are offered on consecutive core clocks
    // against a single free entry. Eight rounds free each entry in turn.
    scoreboard::send_write(REG_CONTROL, 0);
    settle("buffer mode");
    out_ready_mode = 1;
    begin_test(40, 2);
    plan_fail_every_shift = 1 << 6;
    plan_fail_patterns = 1;
    scoreboard::send_patterns(2, 8);
    scoreboard::clear_plan();
    limit = $realtime + 20000.0;
    while (link_queue.size() > 0 && $realtime < limit)
      @(negedge clk_link);
    wait_ns(2000.0);
    for (int n = 0; n < 8; n++) begin
      int taken;
      scoreboard::send_read(REG_MASK_LO + n);
      limit = $realtime + 2000.0;
      while (link_queue.size() > 0 && $realtime < limit)
        @(negedge clk_link);
      wait_ns(400.0);
      taken = link.words_taken;
      take_one_word();
      wait_ns(400.0);
      if (link.words_taken != taken + 1)
        scoreboard::bench_fail($sformatf("round %0d: %0d words left a full transmit FIFO for one edge of link_out_ready",
                                         n, link.words_taken - taken));
    end
    out_ready_mode = 0;
    settle("one word at a time from a full transmit FIFO");

    scoreboard::send_read_all();
    settle("final reads");
  endtask

  // link_out_ready high at exactly one clk_link edge
  task automatic take_one_word();
    link_sync();
    out_ready_mode = 0;
    link_sync();
    out_ready_mode = 1;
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

    fail_seen_reads();
    for (int row = 8; row < 11; row++)
      sweep_status_read(row);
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

    fail_seen_boundary_clear();
    for (int row = 11; row < 14; row++)
      sweep_status_clear(row);
  endtask

  // ---------------------------------------------------------------------
  // each reset alone in the middle of traffic, then in test mode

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

    // core reset early in a refused packet of 80 rows, whose last 300 words
    // the link side must count and drop
    scoreboard::send_refused_rows(80);
    target = words_accepted + 9;
    wait_last_word(target, edge_ns);
    wait_ns(edge_ns - $realtime + 3.5);
    reset_pulse(0, 1, 80.0);
    scoreboard::send_read_all();
    settle("core reset in a long packet");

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

    // In dft_mode the pattern and fail buffers are deselected, so only
    // register traffic and the resets themselves are checked there.
    set_dft_mode(1);
    scoreboard::send_read_all();
    clear_status();
    scoreboard::send_write(REG_CONTROL, 1);
    for (int c = 0; c < CHANNELS; c += 2)
      scoreboard::send_write(REG_MASK_LO + c, sparse_mask());
    scoreboard::send_bad_opcode(4'h7, 60'(scoreboard::random64()));
    scoreboard::send_refused_rows(2);
    scoreboard::send_read_all();
    settle("registers in test mode");

    link_sync();
    reset_pulse(0, 1, 80.0);
    scoreboard::send_read_all();
    settle("core reset in test mode");
    scoreboard::send_write(REG_MASK_HI + 3, 32'h0F00_00F0);
    settle("configuration");
    link_sync();
    reset_pulse(1, 0, 80.0);
    scoreboard::send_read_all();
    settle("link reset in test mode");

    set_dft_mode(0);
    clear_status();
    scoreboard::send_write(REG_CONTROL, 0);
    begin_test(20, 2);
    plan_flip_percent = 5;
    scoreboard::send_patterns(2, 5);
    scoreboard::clear_plan();
    scoreboard::send_read_all();
    settle("test after test mode");

    fail_seen_resets();
  endtask

  // dft_mode is static, so it only changes while both resets are held
  task automatic set_dft_mode(bit value);
    link_sync();
    scoreboard::reset_begin(1, 1);
    rst_core_n = 0;
    rst_link_n = 0;
    wait_ns(40.0);
    dft_mode = value;
    wait_ns(60.0);
    rst_core_n = 1;
    rst_link_n = 1;
    settle(value ? "entering test mode" : "leaving test mode");
  endtask

  // ---------------------------------------------------------------------
  // link reset with shifts in flight

  task automatic test_burst_reset();
    int target;
    power_up();
    clear_status();
    for (int c = 0; c < CHANNELS; c++)
      scoreboard::send_write(REG_MASK_LO + c, sparse_mask());
    scoreboard::send_write(REG_CONTROL, 0);
    settle("configuration");

    // one shift per clock in buffer mode
    begin_test(64, 3);
    plan_flip_percent = 5;
    scoreboard::send_patterns(3, 16);
    scoreboard::clear_plan();
    target = shifts_seen[0] + 20;
    while (shifts_seen[0] < target)
      @(negedge clk_core);
    #1.5;
    reset_pulse(1, 0, 80.0);
    scoreboard::send_read_all();
    settle("link reset in a buffer-mode burst");

    // one shift every seven clocks in stream mode
    clear_status();
    scoreboard::send_write(REG_CONTROL, 1);
    begin_test(20, 3);
    plan_flip_percent = 5;
    scoreboard::send_patterns(3, 4);
    scoreboard::clear_plan();
    target = shifts_seen[0] + 9;
    while (shifts_seen[0] < target)
      @(negedge clk_core);
    #1.5;
    reset_pulse(1, 0, 80.0);
    scoreboard::send_read_all();
    settle("link reset in a stream");

    clear_status();
    scoreboard::send_write(REG_CONTROL, 0);
    begin_test(20, 2);
    plan_defect_percent = 10;
    scoreboard::send_patterns(2, 5);
    scoreboard::clear_plan();
    scoreboard::send_read_all();
    settle("test after the resets");

    for (int first_channels = 1; first_channels <= CHANNELS; first_channels++)
      pending_core_reset(first_channels);
  endtask

  // Core reset at the minimum length while the logger writes the records of
  // shifts that fail in every channel. The first row fails in 'first_channels'
  // channels and every later one in all of them, so over the sweep the reset
  // lands at every point of a shift's fourteen records. No channel still to
  // be written may leave as a record after the reset.
  task automatic pending_core_reset(int first_channels);
    int count_then;
    scoreboard::send_write(REG_CONTROL, 0);
    settle("configuration");

    begin_test(17, 1);
    plan_fails(0, 0, 1, first_channels);
    plan_fails(0, 1, 16, CHANNELS);
    scoreboard::send_patterns(1, 17);
    scoreboard::clear_plan();
    count_then = shifts_seen[0];
    while (shifts_seen[0] == count_then)
      @(negedge clk_core);
    wait_ns(300.0);
    if (expected_records.size() < CHANNELS)
      scoreboard::bench_fail($sformatf("pending reset %0d: the test was not writing records at the reset", first_channels));
    link_sync();
    reset_pulse(0, 1, 80.0);
    scoreboard::send_read_all();
    settle($sformatf("core reset with records of the first row's %0d channels and more pending", first_channels));

    begin_test(17, 1);
    plan_fails(0, 5, 1, 1);
    scoreboard::send_patterns(1, 17);
    scoreboard::clear_plan();
    scoreboard::send_read(REG_FAIL_COUNT);
    settle("test after a core reset with records pending");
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
  // STATUS.fail_seen

  localparam int PROBE_COUNT = 0;
  localparam int PROBE_STATUS = 1;
  localparam int PROBE_CLEAR = 2;

  typedef struct {
    logic [31:0] probe;
    logic [31:0] status;
    int          total;
    real         first_fail_ns;
    real         taken_ns;
  } replay_t;

  real grid_ns = 0.0;

  // flips that fail 'rows' rows from 'first_row' in the lowest 'channels' channels
  function automatic void plan_fails(int pattern, int first_row, int rows, int channels);
    for (int n = first_row; n < first_row + rows; n++)
      for (int c = 0; c < channels; c++)
        plan_defects.push_back('{pattern: pattern, row: n, channel: c, invert: 64'h0, flip: 8'h01});
  endfunction

  // a READ whose reply is needed while a test still runs
  task automatic read_reply(int address, output logic [31:0] value);
    real limit = $realtime + 20000.0;
    scoreboard::send_read(address);
    while (expected_replies.size() > 0) begin
      if ($realtime > limit) begin
        scoreboard::bench_fail($sformatf("no reply to a READ of register %0h", address));
        finish_bench();
      end
      @(negedge clk_link);
    end
    value = reply_values[address];
  endtask

  // a short test with two records, after which fail_seen reads 1
  task automatic record_test(string step);
    begin_test(17, 1);
    plan_fails(0, 3, 1, 2);
    scoreboard::send_patterns(1, 17);
    scoreboard::clear_plan();
    scoreboard::send_read(REG_STATUS);
    settle(step);
    scoreboard::send_read(REG_STATUS);
    settle(step);
  endtask

  // Both clocks repeat their edges every grid_ns, so a test started on the
  // grid meets the same core edges each time it is run.
  task automatic grid_sync(output real start_ns);
    if (grid_ns == 0.0)
      for (int n = 1; n <= 100 && grid_ns == 0.0; n++) begin
        real cycles = n * LINK_PERIOD_NS / period_ns;
        if (cycles - $floor(cycles + 1.0e-6) < 1.0e-6)
          grid_ns = n * LINK_PERIOD_NS;
      end
    if (grid_ns == 0.0) begin
      scoreboard::bench_fail($sformatf("the clocks share no grid within 100 link cycles at %0.3f ns", period_ns));
      finish_bench();
    end
    link_sync();
    while ($realtime - grid_ns * $floor($realtime / grid_ns) > 2.0)
      link_sync();
    start_ns = $realtime;
  endtask

  // One test of 17 rows from a cleared fail_seen, started on the grid, with
  // one probe word offered at link edge 'edge_index' from the start. A READ
  // and a WRITE offered at the same edge are taken by the decoder in the
  // same core cycle, so replaying the test with each pins that cycle.
  task automatic replay_trial(int first_row, int rows, int channels, int edge_index, int probe,
                              output replay_t result);
    real start_ns;
    real probe_ns;
    real taken_ns;
    int id;
    scoreboard::send_write(REG_STATUS, 32'h10);
    settle("replay set-up");

    grid_sync(start_ns);
    begin_test(17, 1);
    plan_fails(0, first_row, rows, channels);
    scoreboard::generate_pattern();
    scoreboard::clear_plan();
    scoreboard::send_batch(17);
    first_fail_ns = -1.0;
    probe_ns = start_ns + edge_index * LINK_PERIOD_NS;
    wait_ns(probe_ns - $realtime);
    if (link_queue.size() > 0)
      scoreboard::bench_fail($sformatf("replay: rows still queued at probe edge %0d", edge_index));

    id = next_row_id++;
    case (probe)
      PROBE_COUNT: scoreboard::send_read(REG_FAIL_COUNT, id);
      PROBE_STATUS: scoreboard::send_read(REG_STATUS, id);
      default: begin
        scoreboard::send_write(REG_STATUS, 32'h10, id);
        scoreboard::send_read(REG_FAIL_COUNT);
      end
    endcase
    settle("replay trial");
    // offered at the next falling edge, taken at the rising edge after it
    taken_ns = probe_ns - 1.5 + 1.5 * LINK_PERIOD_NS;
    if (!row_accept_ns.exists(id) || row_accept_ns[id] < taken_ns - 0.1 || row_accept_ns[id] > taken_ns + 0.1)
      scoreboard::bench_fail($sformatf("replay: probe at edge %0d not taken at its own edge", edge_index));
    result.probe = reply_values[probe == PROBE_STATUS ? REG_STATUS : REG_FAIL_COUNT];
    result.total = model_fail_count;
    result.first_fail_ns = first_fail_ns - start_ns;
    result.taken_ns = taken_ns;

    scoreboard::send_read(REG_STATUS);
    settle("replay status");
    result.status = reply_values[REG_STATUS];
  endtask

  function automatic void check_replay(replay_t trial, replay_t reference, string sweep);
    if (trial.first_fail_ns < reference.first_fail_ns - 0.01 || trial.first_fail_ns > reference.first_fail_ns + 0.01)
      scoreboard::bench_fail($sformatf("%s: the first FAIL word came at %0.1f ns and %0.1f ns in two replays of one test",
                                       sweep, reference.first_fail_ns, trial.first_fail_ns));
  endfunction

  // core clock edges from a link edge at 'edge_ns' to the next one
  function automatic int clocks_per_link_edge(real edge_ns);
    real first_ns = 0.37 + period_ns / 2.0;
    return int'($floor((edge_ns + LINK_PERIOD_NS - first_ns) / period_ns)) - int'($floor((edge_ns - first_ns) / period_ns));
  endfunction

  // The last link edge at which a READ of FAIL_COUNT still misses the record
  // looked for (the first of the test, or with 'last' the last one), found by
  // replay between 'low_edge' and 'high_edge'. Returns -1 when it lies outside.
  task automatic search_record(int first_row, int rows, int channels, bit last, int low_edge, int high_edge,
                               output int found_edge, output replay_t low, output replay_t high);
    replay_t trial;
    found_edge = -1;
    replay_trial(first_row, rows, channels, low_edge, PROBE_COUNT, low);
    replay_trial(first_row, rows, channels, high_edge, PROBE_COUNT, high);
    if (!record_missed(low, last) || record_missed(high, last))
      return;
    while (high_edge - low_edge > 1) begin
      int middle = (low_edge + high_edge) / 2;
      replay_trial(first_row, rows, channels, middle, PROBE_COUNT, trial);
      if (record_missed(trial, last)) begin
        low_edge = middle;
        low = trial;
      end
      else begin
        high_edge = middle;
        high = trial;
      end
    end
    found_edge = low_edge;
  endtask

  function automatic bit record_missed(replay_t trial, bit last);
    return last ? trial.probe < trial.total : trial.probe == 0;
  endfunction

  // Tells whether the record found at 'found_edge' for 'first_row' is counted
  // in the very clock that the decoder takes that edge's probe in, and if not,
  // finds the row before it, which then is. The decoder takes each edge's
  // probe a fixed number of core clocks after it, so probes of neighbouring
  // edges are one or two clocks apart. With one, the search alone pins the
  // record's clock. With two, the failing rows move one row back, which moves
  // the record one clock back, and a second search shows which of the two
  // rows put it in a probe's clock: the later row if the second search ends
  // one edge earlier, the earlier row if it ends at the same edge.
  task automatic pin_record(string sweep, int first_row, int rows, int channels, bit last, int found_edge,
                            replay_t found, output int row, output replay_t low, output replay_t high);
    int next_edge;
    row = first_row;
    if (clocks_per_link_edge(found.taken_ns) == 1)
      return;
    search_record(first_row - 1, rows, channels, last, found_edge - 2, found_edge + 1, next_edge, low, high);
    if (next_edge == found_edge)
      row = first_row - 1;
    else if (next_edge != found_edge - 1) begin
      row = -1;
      scoreboard::bench_fail($sformatf("%s: moving the failing rows one row back moved the record from edge %0d to %0d",
                                       sweep, found_edge, next_edge));
    end
  endtask

  // READ of STATUS in the cycle of a set. At the last edge where FAIL_COUNT
  // still reads 0, fail_seen must read 0 too, and 1 one edge later. Where the
  // first record is counted in the clock that takes the READ (the pinned
  // row), the 0 is the value before the set's own edge.
  task automatic sweep_status_read(int first_row);
    string sweep = $sformatf("READ of STATUS at the first record, row %0d", first_row);
    replay_t low;
    replay_t high;
    int found_edge;
    int row;
    // first edge behind the 70 words of the test
    search_record(first_row, 1, 2, 0, 78, 136, found_edge, low, high);
    if (found_edge < 0) begin
      scoreboard::bench_fail($sformatf("%s: first record outside edges 78 to 136", sweep));
      return;
    end
    status_read_pair(sweep, first_row, found_edge, low, high);
    pin_record(sweep, first_row, 1, 2, 0, found_edge, low, row, low, high);
    if (row >= 0 && row != first_row)
      status_read_pair(sweep, row, found_edge, low, high);
  endtask

  task automatic status_read_pair(string sweep, int row, int found_edge, replay_t low, replay_t high);
    replay_t trial;
    replay_trial(row, 1, 2, found_edge, PROBE_STATUS, trial);
    check_replay(trial, low, sweep);
    if (trial.probe[4] !== 1'b0)
      scoreboard::bench_fail($sformatf("%s: fail_seen read 1 at edge %0d of row %0d, where FAIL_COUNT still read 0",
                                       sweep, found_edge, row));
    replay_trial(row, 1, 2, found_edge + 1, PROBE_STATUS, trial);
    check_replay(trial, high, sweep);
    if (trial.probe[4] !== 1'b1)
      scoreboard::bench_fail($sformatf("%s: fail_seen read 0 at edge %0d of row %0d, where FAIL_COUNT read %0d",
                                       sweep, found_edge + 1, row, high.probe));
  endtask

  // Clear of fail_seen against the last record of a test. At the last edge
  // where FAIL_COUNT still reads less than the DONE count, a clear meets a
  // record counted in its own clock or later, so fail_seen must read 1, and a
  // clear one edge later leaves it 0. At the pinned row the clear lands in
  // the last record's own clock, where the set must win.
  task automatic sweep_status_clear(int first_row);
    string sweep = $sformatf("clear of fail_seen at the last record, rows %0d to %0d", first_row, first_row + 3);
    replay_t low;
    replay_t high;
    int found_edge;
    int row;
    // first edge behind the 70 words of the test
    search_record(first_row, 4, CHANNELS, 1, 78, 264, found_edge, low, high);
    if (found_edge < 0) begin
      scoreboard::bench_fail($sformatf("%s: last record outside edges 78 to 264", sweep));
      return;
    end
    status_clear_pair(sweep, first_row, found_edge, low, high);
    pin_record(sweep, first_row, 4, CHANNELS, 1, found_edge, low, row, low, high);
    if (row >= 0 && row != first_row)
      status_clear_pair(sweep, row, found_edge, low, high);
  endtask

  task automatic status_clear_pair(string sweep, int row, int found_edge, replay_t low, replay_t high);
    replay_t trial;
    replay_trial(row, 4, CHANNELS, found_edge, PROBE_CLEAR, trial);
    check_replay(trial, low, sweep);
    if (trial.status[4] !== 1'b1)
      scoreboard::bench_fail($sformatf("%s: fail_seen read 0 after a clear at edge %0d of row %0d, where FAIL_COUNT read %0d of %0d",
                                       sweep, found_edge, row, low.probe, low.total));
    // invariant: a record counted after the READ that follows the clear
    if (trial.probe < trial.total && trial.status[4] !== 1'b1)
      scoreboard::bench_fail($sformatf("%s: fail_seen read 0, but FAIL_COUNT read %0d after the clear and %0d at DONE",
                                       sweep, trial.probe, trial.total));
    replay_trial(row, 4, CHANNELS, found_edge + 1, PROBE_CLEAR, trial);
    check_replay(trial, high, sweep);
    if (trial.status[4] !== 1'b0)
      scoreboard::bench_fail($sformatf("%s: fail_seen read 1 after a clear at edge %0d of row %0d, behind every record",
                                       sweep, found_edge + 1, row));
  endtask

  // READs of STATUS and FAIL_COUNT in turn while the first records are
  // counted. The exact cycles are not known, so the invariant is checked: a
  // READ of STATUS shows fail_seen only once FAIL_COUNT has counted, and
  // shows it at the latest in the READ after one that counted.
  task automatic fail_seen_reads();
    int pairs = 24;
    bit seen_clear = 0;
    bit seen_set = 0;
    scoreboard::send_write(REG_CONTROL, 0);
    scoreboard::send_write(REG_STATUS, 32'h10);
    settle("fail_seen clear");

    begin_test(24, 1);
    plan_fails(0, 10, 1, 3);
    plan_fails(0, 16, 1, 1);
    scoreboard::generate_pattern();
    scoreboard::clear_plan();
    scoreboard::send_batch(24);
    reply_log.delete();
    reply_logging = 1;
    repeat (pairs) begin
      scoreboard::send_read(REG_STATUS);
      scoreboard::send_read(REG_FAIL_COUNT);
    end
    settle("READs of STATUS and FAIL_COUNT during records");
    reply_logging = 0;

    if (reply_log.size() != 2 * pairs) begin
      scoreboard::bench_fail($sformatf("%0d replies logged, %0d sent", reply_log.size(), 2 * pairs));
      return;
    end
    for (int k = 0; k < pairs; k++) begin
      bit status_bit = reply_log[2 * k][4];
      logic [31:0] count = reply_log[2 * k + 1][31:0];
      if (status_bit)
        seen_set = 1;
      else
        seen_clear = 1;
      if (status_bit && count == 0)
        scoreboard::bench_fail($sformatf("READ %0d: fail_seen read 1 before FAIL_COUNT counted a record", k));
      if (k + 1 < pairs && count != 0 && !reply_log[2 * k + 2][4])
        scoreboard::bench_fail($sformatf("READ %0d: fail_seen read 0 after FAIL_COUNT read %0d", k + 1, count));
    end
    if (!seen_clear || !seen_set)
      scoreboard::bench_fail("the READs of STATUS did not straddle the first record");
  endtask

  // A clear at a pattern boundary while records of the pattern before are
  // still written. The exact cycle of the WRITE is not known, so the
  // invariant is checked: FAIL_COUNT grew after the READ behind the WRITE,
  // so a record was counted after the clear and fail_seen must read 1.
  task automatic fail_seen_boundary_clear();
    logic [31:0] count_before;
    logic [31:0] count_after;
    scoreboard::send_write(REG_CONTROL, 0);
    settle("configuration");

    begin_test(20, 2);
    plan_fails(0, 14, 6, CHANNELS);
    scoreboard::generate_pattern();
    scoreboard::clear_plan();
    scoreboard::send_batch(20);
    reply_log.delete();
    reply_logging = 1;
    scoreboard::send_read(REG_FAIL_COUNT);
    scoreboard::send_write(REG_STATUS, 32'h10);
    scoreboard::send_read(REG_FAIL_COUNT);
    scoreboard::generate_pattern();
    scoreboard::send_batch(20);
    settle("clear at a pattern boundary");
    reply_logging = 0;
    count_before = reply_log[0][31:0];
    count_after = reply_log[1][31:0];
    scoreboard::send_read(REG_STATUS);
    settle("fail_seen after the boundary clear");

    if (count_after >= model_fail_count)
      scoreboard::bench_fail($sformatf("boundary clear: FAIL_COUNT read %0d before and %0d after the clear, %0d at DONE, so no record was left to count",
                                       count_before, count_after, model_fail_count));
    else if (reply_values[REG_STATUS][4] !== 1'b1)
      scoreboard::bench_fail($sformatf("boundary clear: fail_seen read 0, but FAIL_COUNT read %0d after the clear and %0d at DONE",
                                       count_after, model_fail_count));
  endtask

  // WRITEs of STATUS and STARTs against a set fail_seen
  task automatic fail_seen_writes();
    scoreboard::send_write(REG_CONTROL, 0);
    record_test("fail_seen set by a record");

    // W1C of other bits keeps it
    scoreboard::send_write(REG_STATUS, 32'h08);
    scoreboard::send_read(REG_STATUS);
    scoreboard::send_bad_opcode(4'hE, 60'(scoreboard::random64()));
    scoreboard::send_write(REG_STATUS, 32'hFFFF_FFEF);
    scoreboard::send_read(REG_STATUS);
    void'(scoreboard::send_start(16, 1));
    void'(scoreboard::send_start(20, 0));
    scoreboard::send_read(REG_STATUS);
    settle("WRITEs of STATUS with bit 4 clear, refused STARTs");

    // an accepted START, a refused one and a clear in mid-pattern keep it
    begin_test(20, 1);
    scoreboard::send_read(REG_STATUS);
    void'(scoreboard::send_start(17, 1));
    scoreboard::generate_pattern();
    scoreboard::send_batch(4, 8);
    scoreboard::send_write(REG_STATUS, 32'h1E);
    scoreboard::send_read(REG_STATUS);
    scoreboard::send_batch(4);
    settle("test without records");
    scoreboard::send_read(REG_STATUS);
    settle("fail_seen after a test without records");

    // bit 4 alone clears it, and a test without records leaves it clear
    scoreboard::send_write(REG_STATUS, 32'h10);
    scoreboard::send_read(REG_STATUS);
    begin_test(17, 1);
    scoreboard::send_patterns(1, 17);
    scoreboard::send_read(REG_STATUS);
    settle("clear of fail_seen");
    scoreboard::send_read(REG_STATUS);
    settle("fail_seen after the clear");
  endtask

  // fail_seen through each reset, idle and in mid-test
  task automatic fail_seen_resets();
    logic [31:0] count;
    int polls;
    int target;
    scoreboard::send_write(REG_CONTROL, 0);
    scoreboard::send_write(REG_STATUS, 32'h1E);
    settle("fail_seen clear");

    // link reset alone when idle keeps it, clear or set
    link_sync();
    reset_pulse(1, 0, 80.0);
    scoreboard::send_read(REG_STATUS);
    settle("link reset, fail_seen clear");
    record_test("fail_seen set");
    link_sync();
    reset_pulse(1, 0, 80.0);
    scoreboard::send_read(REG_STATUS);
    settle("link reset, fail_seen set");

    // link reset in a test without records, waiting for its second pattern
    begin_test(32, 2);
    scoreboard::generate_pattern();
    scoreboard::generate_pattern();
    scoreboard::send_batch(16, 32);
    target = shifts_seen[0] + 32;
    while (shifts_seen[0] < target)
      @(negedge clk_core);
    link_sync();
    reset_pulse(1, 0, 80.0);
    scoreboard::send_read_all();
    settle("link reset in a test, fail_seen set");

    // Link reset after FAIL_COUNT has counted a record of the running test
    // (invariant): that record set fail_seen before the flush, which keeps it.
    scoreboard::send_write(REG_STATUS, 32'h1E);
    begin_test(32, 2);
    plan_fails(0, 2, 3, 4);
    scoreboard::generate_pattern();
    scoreboard::generate_pattern();
    scoreboard::clear_plan();
    scoreboard::send_batch(16, 32);
    polls = 0;
    do begin
      read_reply(REG_FAIL_COUNT, count);
      polls++;
    end while (count == 0 && polls < 100);
    if (count == 0)
      scoreboard::bench_fail("no record counted before the link reset");
    link_sync();
    reset_pulse(1, 0, 80.0);
    scoreboard::send_read(REG_STATUS);
    scoreboard::send_read(REG_FAIL_COUNT);
    settle("link reset after a counted record");
    if (reply_values[REG_STATUS][4] !== 1'b1)
      scoreboard::bench_fail($sformatf("fail_seen read 0 after a link reset, though FAIL_COUNT had read %0d", count));

    // core reset when idle, with a READ on offer as the ports open
    record_test("fail_seen set");
    link_sync();
    reset_pulse(0, 1, 100.0, 90.0);
    scoreboard::send_read(REG_STATUS);
    settle("core reset, fail_seen set");

    // core reset with records flowing; 0 until a later test counts a record
    record_test("fail_seen set");
    begin_test(32, 2);
    plan_flip_percent = 20;
    scoreboard::generate_pattern();
    scoreboard::generate_pattern();
    scoreboard::clear_plan();
    scoreboard::send_batch(16, 32);
    target = shifts_seen[0] + 24;
    while (shifts_seen[0] < target)
      @(negedge clk_core);
    link_sync();
    reset_pulse(0, 1, 100.0, 90.0);
    scoreboard::send_read(REG_STATUS);
    settle("core reset in a test, fail_seen set");
    begin_test(17, 1);
    scoreboard::send_patterns(1, 17);
    scoreboard::send_read(REG_STATUS);
    settle("test without records after the core reset");
    record_test("record after the core reset");

    // both resets in a test
    begin_test(32, 2);
    plan_flip_percent = 20;
    scoreboard::generate_pattern();
    scoreboard::generate_pattern();
    scoreboard::clear_plan();
    scoreboard::send_batch(16, 32);
    target = shifts_seen[0] + 24;
    while (shifts_seen[0] < target)
      @(negedge clk_core);
    link_sync();
    reset_pulse(1, 1, 80.0);
    scoreboard::send_read_all();
    settle("both resets in a test, fail_seen set");
  endtask

  // ---------------------------------------------------------------------
  // a second reset swept over the first one's handshake

  function automatic string reset_kind(bit link, bit core);
    if (link && core)
      return "both resets";
    return link ? "link reset" : "core reset";
  endfunction

  function automatic string cause_names(logic [1:0] causes);
    case (causes)
      2'b01: return "the core reset's cause (bit 0)";
      2'b10: return "the link reset's cause (bit 1)";
      default: return "both causes";
    endcase
  endfunction

  function automatic string notice_list();
    string text = "none";
    foreach (notice_log[k])
      if (k == 0)
        text = $sformatf("%b", notice_log[k]);
      else
        text = $sformatf("%s %b", text, notice_log[k]);
    return text;
  endfunction

  // release of a reset on the grid to the edge that takes its NOTICE
  task automatic handshake_time(bit link, bit core, output real handshake_ns);
    real start_ns;
    real release_ns;
    grid_sync(start_ns);
    notice_log.delete();
    reset_pulse(link, core, 80.0);
    release_ns = $realtime;
    while (notice_log.size() == 0 && $realtime < release_ns + 2000.0) begin
      @(posedge clk_link);
      #0.5;
    end
    handshake_ns = $realtime - 0.5 - release_ns;
    settle("handshake before the sweep");
  endtask

  // The first reset falls on the grid and the second 'gap' ns after the
  // first one's release. A cause still pending once both handshakes are
  // over is reported, and dropped so that the sweep goes on.
  task automatic notice_pair(bit first_link, bit first_core, bit second_link, bit second_core, real gap,
                             output bit notice_failed);
    int channel = scoreboard::random_below(CHANNELS);
    int notice_failures_before = notice_failures;
    real start_ns;
    real limit;
    string step;
    step = $sformatf("%s, then %s %0.2f ns after its release", reset_kind(first_link, first_core),
                     reset_kind(second_link, second_core), gap);
    grid_sync(start_ns);
    notice_log.delete();
    reset_pulse(first_link, first_core, 80.0);
    wait_ns(gap);
    reset_pulse(second_link, second_core, 80.0);

    limit = $realtime + 1000.0;
    while (notice_pending && $realtime < limit)
      @(negedge clk_link);
    if (notice_pending) begin
      scoreboard::notice_fail($sformatf("%s: %s was in no NOTICE taken after its reset fell (NOTICE causes taken: %s)",
                                        step, cause_names(notice_causes), notice_list()));
      notice_causes = '0;
      notice_pending = 0;
      notice_flexible = 0;
    end

    scoreboard::send_read(REG_STATUS);
    scoreboard::send_read(REG_MASK_LO + channel);
    scoreboard::send_read(REG_OCCUPANCY);
    settle(step);
    scoreboard::send_write(REG_MASK_LO + channel, 32'(scoreboard::random64()));
    notice_failed = notice_failures > notice_failures_before;
    if (notice_failed && notice_failure.substr(0, step.len() - 1) == step)
      $display("notice_sweep failed: %s", notice_failure);
    else if (notice_failed)
      $display("notice_sweep failed: %s: %s", step, notice_failure);
  endtask

  task automatic test_notice_sweep();
    // orders: first reset (link, core), then second reset (link, core)
    bit [3:0] orders [4] = '{4'b01_10, 4'b10_01, 4'b11_10, 4'b11_01};
    power_up();
    for (int c = 0; c < CHANNELS; c++)
      scoreboard::send_write(REG_MASK_LO + c, 32'(scoreboard::random64()));
    settle("configuration");

    foreach (orders[k]) begin
      real handshake_ns;
      int steps;
      int failed = 0;
      real gap;
      real failed_from = -1.0;
      string summary;
      handshake_time(orders[k][3], orders[k][2], handshake_ns);
      steps = int'($ceil((handshake_ns + 100.0) / 3.0));
      summary = $sformatf("notice_sweep: %s, then %s: NOTICE %0.1f ns after the first release",
                          reset_kind(orders[k][3], orders[k][2]), reset_kind(orders[k][1], orders[k][0]), handshake_ns);
      for (int n = 0; n < steps; n++) begin
        bit notice_failed;
        gap = 0.25 + 3.0 * n;
        notice_pair(orders[k][3], orders[k][2], orders[k][1], orders[k][0], gap, notice_failed);
        if (notice_failed) begin
          failed++;
          if (failed_from < 0.0)
            failed_from = gap;
        end
        if (failed_from >= 0.0 && (!notice_failed || n == steps - 1)) begin
          summary = $sformatf("%s, failed from %0.2f to %0.2f ns", summary, failed_from, notice_failed ? gap : gap - 3.0);
          failed_from = -1.0;
        end
      end
      // one line an order, with the gaps whose NOTICE words broke the rule
      $display("%s; %0d of %0d steps failed", summary, failed, steps);
    end

    clear_status();
    scoreboard::send_write(REG_CONTROL, 0);
    begin_test(20, 1);
    plan_flip_percent = 10;
    scoreboard::send_patterns(1, 10);
    scoreboard::clear_plan();
    settle("test after the sweep");
    scoreboard::send_read_all();
    settle("final reads");
  endtask

  // ---------------------------------------------------------------------
  // core reset against traffic in both directions

  // Item 'index' of the traffic: READs of the masks in turn, and with
  // 'packets' a refused one-row ROWS packet ahead of each READ.
  function automatic void queue_traffic(int index, bit packets);
    if (packets && index % 2 == 0)
      scoreboard::send_refused_rows(1);
    else
      scoreboard::send_read(REG_MASK_LO + (packets ? index / 2 : index) % CHANNELS);
  endfunction

  // Like settle, but a stuck point is reported and both resets bring the
  // bench and the bridge back in step, so that the sweep goes on.
  task automatic settle_point(string step, real timeout_ns);
    real limit = $realtime + timeout_ns;
    while (busy() && $realtime <= limit)
      @(negedge clk_link);
    if (busy()) begin
      scoreboard::bench_fail(outstanding(step));
      link_sync();
      reset_pulse(1, 1, 80.0);
    end
    settle(step);
  endtask

  // Core reset 'offset' ns after a grid point, with READs offered at every
  // link edge and their REPLY words leaving. The controller keeps offering
  // through the reset, the packet at the port and eight more.
  task automatic port_close_point(real offset, bit packets);
    int replies_queued;
    int headers = 0;
    real start_ns;
    real fall_ns;
    real phase_ns;
    string step;
    string name = "port_close";

    if (packets)
      name = "port_close in packets";
    for (int c = 0; c < CHANNELS; c++)
      scoreboard::send_write(REG_MASK_LO + c, {16'h5C00 + 16'(c), 16'(scoreboard::random64())});
    settle("port_close set-up");
    for (int k = 0; k < 48; k++)
      queue_traffic(k, packets);
    replies_queued = expected_replies.size();
    repeat (16)
      link_sync();
    grid_sync(start_ns);
    wait_ns(start_ns + offset - $realtime);

    fall_ns = $realtime;
    phase_ns = fall_ns - LINK_PERIOD_NS * $floor(fall_ns / LINK_PERIOD_NS);
    step = $sformatf("%s: rst_core_n fell %0.2f ns before a clk_link edge (%0.2f ns after the grid point)",
                     name, phase_ns < 10.0 ? 10.0 - phase_ns : 30.0 - phase_ns, offset);
    failure_mark = failures;
    if (link_queue.size() < 8 || expected_replies.size() >= replies_queued)
      scoreboard::bench_fail($sformatf("bench: %s with traffic not flowing both ways", step));

    scoreboard::reset_begin(0, 1);
    for (int k = 1; k < link_queue.size(); k++)
      if (link_queue[k].header) begin
        headers++;
        if (headers > 8) begin
          scoreboard::keep_words(k);
          break;
        end
      end
    rst_core_n = 0;
    scoreboard::flush_core_events(test_number);
    wait_ns(80.0);
    rst_core_n = 1;

    settle_point(step, 2000.0);
    if (failures > failure_mark)
      $display("port_close failed: %s, %0d checks, the first: %s", step, failures - failure_mark, marked_failure);
    failure_mark = -1;
  endtask

  task automatic test_port_close();
    real start_ns;
    real step_ns;
    int words_in;
    int words_out;
    power_up();
    link_continue = 1;
    words_in = closing_words_in;
    words_out = closing_words_out;
    grid_sync(start_ns);

    // Across the link period in half nanoseconds. At 12.5 ns the grid holds
    // five link periods, and each is swept in 1 ns steps, the odd ones half
    // a nanosecond later.
    step_ns = grid_ns > LINK_PERIOD_NS ? 1.0 : 0.5;
    for (int n = 0; n * step_ns < grid_ns; n++) begin
      real offset = 0.25 + step_ns * n;
      if (step_ns > 0.5 && int'($floor(offset / LINK_PERIOD_NS)) % 2 == 1)
        offset += 0.5;
      port_close_point(offset, 0);
    end

    // across the words of a packet, every 2 ns
    for (int n = 0; n < 60; n++)
      port_close_point(0.25 + 2.0 * n, 1);
    link_continue = 0;
    $display("port_close: words taken between the fall of rst_core_n and the close: %0d in, %0d out",
             closing_words_in - words_in, closing_words_out - words_out);

    scoreboard::send_read_all();
    settle("final reads");
  endtask

  // ---------------------------------------------------------------------
  // core reset in the last nanoseconds of a link period

  // The controller takes the flags 4 ns before each edge and offers a READ
  // of a mask, a refused ROWS packet of six rows and five READs. The core
  // reset falls 'before_ns' ahead of the edge that offers word 'word' of
  // the ROWS packet (25 is the READ behind it). link_out_ready is low from
  // the start and rises for edge 'raise_edge' after the fall, or is high
  // throughout at 0, so a REPLY, or with 'notice' a link reset's NOTICE,
  // waits at the port.
  task automatic edge_point(int word, real before_ns, int raise_edge, bit notice);
    int target;
    real edge_ns;
    real fall_ns;
    string place;
    string step;
    for (int c = 0; c < 6; c++)
      scoreboard::send_write(REG_MASK_LO + c, {16'h5C00 + 16'(c), 16'(scoreboard::random64())});
    settle("core_reset_edge set-up");

    if (raise_edge > 0)
      out_ready_mode = 1;
    if (notice) begin
      link_sync();
      reset_pulse(1, 0, 80.0);
    end
    target = words_accepted + 2 + word;
    scoreboard::send_read(REG_MASK_LO + 5);
    scoreboard::send_refused_rows(6);
    scoreboard::send_read(REG_ID);
    scoreboard::send_read(REG_CONTROL);
    scoreboard::send_read(REG_MASK_LO + 1);
    scoreboard::send_read(REG_MASK_LO + 2);
    scoreboard::send_read(REG_STATUS);
    wait_last_word(target, edge_ns);

    if (word == 0)
      place = "the ROWS header";
    else if (word < 25)
      place = $sformatf("ROWS word %0d", word);
    else
      place = "the READ behind the ROWS packet";
    step = $sformatf("core_reset_edge: rst_core_n fell %0.1f ns before the edge of %s, ", before_ns, place);
    if (raise_edge == 0)
      step = {step, "link_out_ready high"};
    else begin
      string waiting = notice ? "a NOTICE" : "a REPLY";
      step = {step, $sformatf("%s waiting, link_out_ready raised for edge %0d after the fall", waiting, raise_edge)};
    end

    if (raise_edge == 1)
      link.raise_out_ready();
    wait_ns(edge_ns - before_ns - $realtime);
    fall_ns = $realtime;
    failure_mark = failures;
    marked_word_failure = "";
    scoreboard::reset_begin(0, 1);
    rst_core_n = 0;
    scoreboard::flush_core_events(test_number);
    if (raise_edge > 1) begin
      wait_ns(edge_ns + LINK_PERIOD_NS * (raise_edge - 1) - 8.5 - $realtime);
      link.raise_out_ready();
    end
    wait_ns(fall_ns + 80.0 - $realtime);
    rst_core_n = 1;

    settle_point(step, 3000.0);
    out_ready_mode = 0;
    if (failures > failure_mark) begin
      string words = "";
      if (marked_word_failure != "" && marked_word_failure != marked_failure)
        words = $sformatf("; the first on the words: %s", marked_word_failure);
      $display("core_reset_edge failed: %s, %0d checks, the first: %s%s", step, failures - failure_mark,
               marked_failure, words);
    end
    failure_mark = -1;
  endtask

  task automatic test_core_reset_edge();
    real offsets [6] = '{0.5, 1.0, 1.5, 2.0, 2.5, 3.0};
    int positions [5] = '{0, 12, 22, 24, 25};
    int points = 0;
    int failed_before = failures;
    int words_in = closing_words_in;
    int words_out = closing_words_out;
    int notices = closing_notices;
    power_up();
    link_continue = 1;
    link.sample_lead_ns = 4.0;

    foreach (offsets[n]) begin
      foreach (positions[k]) begin
        edge_point(positions[k], offsets[n], points % 5, 0);
        points++;
      end
      for (int raise_edge = 1; raise_edge <= 4; raise_edge++) begin
        edge_point(22, offsets[n], raise_edge, 1);
        points++;
      end
    end

    link.sample_lead_ns = 0.0;
    link_continue = 0;
    $display("core_reset_edge: %0d points, %0d checks failed; taken between the fall and the close: %0d words in, %0d out, %0d of them NOTICE words",
             points, failures - failed_before, closing_words_in - words_in, closing_words_out - words_out,
             closing_notices - notices);
    scoreboard::send_read_all();
    settle("final reads");
  endtask

  // ---------------------------------------------------------------------

  // +test= may name several tests, separated by commas, run in turn
  task automatic run_tests();
    int first = 0;
    for (int k = 0; k <= test_list.len(); k++)
      if (k == test_list.len() || test_list[k] == ",") begin
        test_name = test_list.substr(first, k - 1);
        first = k + 1;
        watchdog_end_ns = $realtime + watchdog_ns;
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
          "burst_reset": test_burst_reset();
          "notice_sweep": test_notice_sweep();
          "port_close": test_port_close();
          "core_reset_edge": test_core_reset_edge();
          default: scoreboard::bench_fail($sformatf("unknown test %s", test_name));
        endcase
      end
  endtask

  initial begin
    rst_core_n = 0;
    rst_link_n = 0;
    dft_mode = 0;
    dft_se = 0;
    dft_si = '0;
    for (int c = 0; c < CHANNELS; c++)
      core_events[c].delete();
    scoreboard::init_model();
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    if (!$value$plusargs("order=%s", reset_order))
      reset_order = "both";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    scoreboard::seed_random(longint'(seed));
    for (int c = 0; c < CHANNELS; c++)
      for (int j = 0; j < 64; j++)
        core_chains[c][j] = CHAIN_LENGTH'(scoreboard::random64());
    watchdog_ns = 800000.0;
    watchdog_end_ns = watchdog_ns;
    $display("test %s, seed %0d, core period %0.3f ns", test_list, seed, period_ns);
    scoreboard::set_grade(period_ns);
    if (grade_mhz == 0)
      finish_bench();

    run_tests();

    foreach (core_events[c])
      if (core_events[c].size() > 0)
        scoreboard::bench_fail($sformatf("channel %0d: %0d shifts never seen", c, core_events[c].size()));
    finish_bench();
  end

endmodule
