// Test access controller on the link
module scb_link_driver (
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        rst_core_n,
  output logic        in_valid,
  output logic [63:0] in_data,
  input  logic        in_ready,
  input  logic        out_valid,
  input  logic [63:0] out_data,
  output logic        out_ready
);

  import scb_tb_pkg::*;

  logic        sampled_in_ready;
  bit          reset_seen;
  bit          word_held;
  logic [63:0] held_data;
  int          ready_low_cycles;
  int          words_taken;
  bit          trace;

  // port values at the rising edge: the last value before the edge's own
  // time step, whatever order the simulator runs that step's processes in
  logic        ready_now = 0;
  logic        ready_before = 0;
  real         ready_change_ns = -1.0;
  logic        valid_now = 0;
  logic        valid_before = 0;
  real         valid_change_ns = -1.0;
  logic [63:0] data_now = '0;
  logic [63:0] data_before = '0;
  real         data_change_ns = -1.0;

  // Resets since the last rising edge, for the closed ports. The pins are
  // low from time zero without an edge, so power-up is left to the check
  // in mid-cycle.
  bit          link_fell = 0;
  bit          core_fell = 0;
  bit          link_fell_once = 0;
  bit          core_fell_once = 0;
  real         link_fall_ns = 0.0;
  real         core_fall_ns = 0.0;

  initial begin
    trace = $test$plusargs("trace");
    in_valid = 0;
    in_data = '0;
    out_ready = 0;
    sampled_in_ready = 0;
    reset_seen = 0;
    word_held = 0;
    held_data = '0;
    ready_low_cycles = 0;
    words_taken = 0;
  end

  always @(negedge rst_link_n) begin
    reset_seen = 1;
    link_fell = 1;
    link_fell_once = 1;
    link_fall_ns = $realtime;
  end

  always @(negedge rst_core_n) begin
    core_fell = 1;
    core_fell_once = 1;
    core_fall_ns = $realtime;
  end

  always @(in_ready) begin
    if ($realtime != ready_change_ns) begin
      ready_before = ready_now;
      ready_change_ns = $realtime;
    end
    ready_now = in_ready;
  end

  always @(out_valid) begin
    if ($realtime != valid_change_ns) begin
      valid_before = valid_now;
      valid_change_ns = $realtime;
    end
    valid_now = out_valid;
  end

  always @(out_data) begin
    if ($realtime != data_change_ns) begin
      data_before = data_now;
      data_change_ns = $realtime;
    end
    data_now = out_data;
  end

  // a reset withdraws an offer that the controller has dropped
  always @(negedge rst_link_n or negedge rst_core_n)
    if (link_queue.size() == 0 || in_data !== link_queue[0].word)
      in_valid = 0;

  // Sample mid-cycle and drive for the next rising edge, as in the core groups.
  always @(negedge clk_link) begin
    bit keep_offer;
    if ($realtime > 0.0) begin
      reset_seen = !rst_link_n;

      // closed ports in reset
      if (!rst_link_n || !rst_core_n) begin
        if (in_ready)
          scoreboard::bench_fail("link_in_ready high in reset");
        if (out_valid)
          scoreboard::bench_fail("link_out_valid high in reset");
      end

      // an offered word is held until it is taken
      if (word_held && rst_link_n && rst_core_n && !notice_pending
          && (out_valid !== 1'b1 || out_data !== held_data))
        scoreboard::bench_fail($sformatf("link_out word %h withdrawn before it was taken (now %b %h)", held_data, out_valid, out_data));

      sampled_in_ready = in_ready;
      ready_low_cycles = in_ready ? 0 : ready_low_cycles + 1;

      keep_offer = in_valid && link_queue.size() > 0 && in_data === link_queue[0].word;
      if (link_queue.size() > 0 && (keep_offer || !scoreboard::chance(link_gap_percent))) begin
        in_valid = 1;
        in_data = link_queue[0].word;
      end
      else begin
        in_valid = 0;
        in_data = scoreboard::random64();
      end

      case (out_ready_mode)
        0: out_ready = 1;
        1: out_ready = 0;
        2: out_ready = scoreboard::chance(50);
        default: out_ready = scoreboard::chance(90);
      endcase
    end
  end

  always @(posedge clk_link) begin
    bit live;
    link_word_t entry;
    logic ready_at_edge;
    logic valid_at_edge;
    logic [63:0] data_at_edge;
    ready_at_edge = ready_change_ns == $realtime ? ready_before : ready_now;
    valid_at_edge = valid_change_ns == $realtime ? valid_before : valid_now;
    data_at_edge = data_change_ns == $realtime ? data_before : data_now;

    // Both ports are closed at every edge from a reset's fall, however
    // close to the edge it falls, until the reset is released.
    if (core_fell || link_fell || (!rst_core_n && core_fell_once) || (!rst_link_n && link_fell_once)) begin
      string cause;
      if (core_fell || (!rst_core_n && core_fell_once))
        cause = $sformatf("%0.2f ns after rst_core_n fell", $realtime - core_fall_ns);
      else
        cause = $sformatf("%0.2f ns after rst_link_n fell", $realtime - link_fall_ns);
      if (ready_at_edge !== 1'b0)
        scoreboard::bench_fail($sformatf("link_in_ready %b at the clk_link edge %s", ready_at_edge, cause));
      if (valid_at_edge !== 1'b0)
        scoreboard::bench_fail($sformatf("link_out_valid %b at the clk_link edge %s", valid_at_edge, cause));
    end
    link_fell = 0;
    core_fell = 0;

    live = rst_link_n && !reset_seen;
    if (live && in_valid && ready_at_edge === 1'b1) begin
      entry = link_queue.pop_front();
      if (entry.row >= 0)
        row_accept_ns[entry.row] = $realtime;
      if (trace)
        $display("%0.1f ns: link in  %h", $realtime, entry.word);
      words_accepted++;
    end
    word_held = 0;
    if (live && valid_at_edge === 1'b1) begin
      if (trace && out_ready)
        $display("%0.1f ns: link out %h", $realtime, data_at_edge);
      if (out_ready) begin
        scoreboard::receive_word(data_at_edge);
        words_taken++;
      end
      else begin
        word_held = 1;
        held_data = data_at_edge;
      end
    end
  end

endmodule
