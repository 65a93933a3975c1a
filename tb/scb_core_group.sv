// Scan chains of one core group, checked against the reference shifts
module scb_core_group #(
  parameter int CHANNEL = 0
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic [63:0] scan_in,
  output logic [63:0] scan_out,
  input  logic        scan_enable,
  input  logic        clock_enable
);

  import scb_tb_pkg::*;

  logic [63:0] sampled_scan_in;
  logic [63:0] previous_scan_in;
  bit          shift_next;
  bit          capture_next;
  bit          reset_seen;
  bit          settled;
  real         last_shift_ns;
  int          last_shift_test;
  int          last_shift_pattern;
  int          last_shift_row;
  real         pattern_start_ns;
  bit          trace;

  initial begin
    trace = $test$plusargs("trace") && CHANNEL == 0;
    scan_out = '0;
    sampled_scan_in = '0;
    previous_scan_in = '0;
    shift_next = 0;
    capture_next = 0;
    reset_seen = 0;
    settled = 0;
    last_shift_ns = -1.0e9;
    last_shift_test = -1;
    last_shift_pattern = -1;
    last_shift_row = -1;
    pattern_start_ns = 0.0;
  end

  always @(negedge rst_core_n)
    reset_seen = 1;

  // After a reset of either side chN_si may take its reset value, so the hold
  // check waits for the next shift.
  always @(negedge rst_core_n or negedge rst_link_n)
    settled = 0;

  function automatic string where(core_event_t entry);
    return $sformatf("channel %0d test %0d pattern %0d row %0d", CHANNEL, entry.test, entry.pattern, entry.row);
  endfunction

  function automatic void check_shift(core_event_t entry);
    real now = $realtime;

    if (scan_in !== entry.scan_in)
      scoreboard::bench_fail($sformatf("%s: ch%0d_si expected %h, seen %h", where(entry), CHANNEL, entry.scan_in, scan_in));
    if (entry.force_one >= 0 && scan_in[entry.force_one] !== 1'b1)
      scoreboard::bench_fail($sformatf("%s: scan-in bit %0d must be one", where(entry), entry.force_one));

    if (!row_accept_ns.exists(entry.wait_row))
      scoreboard::bench_fail($sformatf("%s: shift before %s was taken from the link", where(entry),
                           entry.stream ? "its row" : "the last row of its pattern"));

    if (entry.stream && last_shift_test == entry.test && now - last_shift_ns < 7.0 * core_period_ns - 0.01)
      scoreboard::bench_fail($sformatf("%s: stream shifts %0.1f ns apart", where(entry), now - last_shift_ns));

    // Buffer mode shifts every clock of a pattern unless a failing shift
    // waits in the staging queue. The ports show that none waits when every
    // record of the failing shifts so far has left on the link, eight clocks
    // before the previous shift (the read pipeline and the credit register).
    if (!entry.stream && last_shift_test == entry.test && last_shift_pattern == entry.pattern
        && entry.row == last_shift_row + 1 && records_pending == 0
        && records_busy_ns < last_shift_ns - 8.0 * core_period_ns
        && now - last_shift_ns > core_period_ns + 0.01)
      scoreboard::bench_fail($sformatf("%s: buffer-mode shifts %0.1f ns apart with no failing shift waiting",
                                       where(entry), now - last_shift_ns));
    if (CHANNEL == 0 && entry.records > 0)
      scoreboard::note_failing_shift(entry.test, entry.records);

    last_shift_ns = now;
    last_shift_test = entry.test;
    last_shift_pattern = entry.pattern;
    last_shift_row = entry.row;

    if (entry.measure != 0) begin
      if (entry.row == 0)
        pattern_start_ns = now;
      if (entry.row == entry.length - 1) begin
        real figure = (now - pattern_start_ns) / core_period_ns / real'(entry.length - 1);
        if (entry.measure == 1 && figure > buffer_figure)
          buffer_figure = figure;
        if (entry.measure == 2 && entry.length >= stream_min_rows && figure > stream_figure)
          stream_figure = figure;
      end
    end
  endfunction

  // The bridge's outputs are sampled mid-cycle, where they are stable, and
  // act at the next rising edge. The scan-out bit for that edge is driven
  // here, so it is stable around the edge whatever the bridge's clock tree.
  always @(negedge clk_core) begin
    bit shift_now;
    bit capture_now;
    core_event_t entry;
    // the first edge at time zero comes from the clock's start value
    if ($realtime > 0.0) begin
      shift_now = scan_enable && clock_enable;
      capture_now = clock_enable && !scan_enable;
      reset_seen = !rst_core_n;

      if (scan_enable && !clock_enable)
        scoreboard::bench_fail($sformatf("ch%0d_se high without ch%0d_ce", CHANNEL, CHANNEL));
      if (!rst_core_n && (scan_enable || clock_enable))
        scoreboard::bench_fail($sformatf("ch%0d_se or ch%0d_ce high in core reset", CHANNEL, CHANNEL));
      if (settled && !shift_now && scan_in !== previous_scan_in)
        scoreboard::bench_fail($sformatf("ch%0d_si changed between shifts: %h to %h", CHANNEL, previous_scan_in, scan_in));
      if (shift_now)
        settled = 1;
      previous_scan_in = scan_in;

      scan_out = scoreboard::last_cells(core_chains[CHANNEL]);
      shift_next = 0;
      capture_next = 0;
      if (trace && (shift_now || capture_now))
        $display("%0.1f ns: channel 0 %s, si %h", $realtime, shift_now ? "shift" : "capture", scan_in);
      if (shift_now || capture_now) begin
        if (core_events[CHANNEL].size() == 0)
          scoreboard::bench_fail($sformatf("unexpected %s in channel %0d", shift_now ? "shift" : "capture", CHANNEL));
        else begin
          entry = core_events[CHANNEL].pop_front();
          if (entry.capture != capture_now)
            scoreboard::bench_fail($sformatf("%s: expected a %s, seen a %s", where(entry),
                                 entry.capture ? "capture" : "shift", shift_now ? "shift" : "capture"));
          else if (shift_now) begin
            check_shift(entry);
            scan_out ^= entry.invert;
          end
        end
        shift_next = shift_now;
        capture_next = capture_now;
        sampled_scan_in = scan_in;
      end
    end
  end

  always @(posedge clk_core) begin
    if (!reset_seen && rst_core_n) begin
      if (shift_next) begin
        core_chains[CHANNEL] = scoreboard::shift_chains(core_chains[CHANNEL], sampled_scan_in);
        shifts_seen[CHANNEL]++;
      end
      if (capture_next) begin
        core_chains[CHANNEL] = scoreboard::capture_chains(core_chains[CHANNEL]);
      end
    end
    shift_next = 0;
    capture_next = 0;
  end

endmodule
