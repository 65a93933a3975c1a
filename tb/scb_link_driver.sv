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

  // Resets for the closed ports: a link reset since the last rising edge,
  // and the rising edges since a core reset. The pins are low from time
  // zero without an edge, so power-up is left to the check in mid-cycle.
  bit          link_fell = 0;
  bit          link_fell_once = 0;
  bit          core_fell_once = 0;
  real         link_fall_ns = 0.0;
  real         core_fall_ns = 0.0;
  int          core_edges = 0;

  // flag changes with rst_link_n high, checked against the rising edge
  real         rise_ns = -1.0;
  real         ready_changes [$];
  real         valid_changes [$];

  // The controller's own flops can sample the flags and data ahead of the
  // edge, through the port budget, and then count a transfer from that
  // sample. At 0 it takes them at the edge itself.
  real         sample_lead_ns = 0.0;
  logic        ready_early = 0;
  logic        valid_early = 0;
  logic [63:0] data_early = '0;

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
    core_fell_once = 1;
    core_fall_ns = $realtime;
    core_edges = 0;
  end

  always @(in_ready) begin
    if ($realtime != ready_change_ns) begin
      ready_before = ready_now;
      ready_change_ns = $realtime;
    end
    ready_now = in_ready;
    if (rst_link_n === 1'b1 && $realtime > 0.0)
      ready_changes.push_back($realtime);
  end

  always @(out_valid) begin
    if ($realtime != valid_change_ns) begin
      valid_before = valid_now;
      valid_change_ns = $realtime;
    end
    valid_now = out_valid;
    if (rst_link_n === 1'b1 && $realtime > 0.0)
      valid_changes.push_back($realtime);
  end

  always @(out_data) begin
    if ($realtime != data_change_ns) begin
      data_before = data_now;
      data_change_ns = $realtime;
    end
    data_now = out_data;
  end

  always @(negedge clk_link)
    if (sample_lead_ns > 0.0) begin
      #($realtime - rise_ns - sample_lead_ns);
      ready_early = in_ready;
      valid_early = out_valid;
      data_early = out_data;
    end

  function automatic void raise_out_ready();
    out_ready_mode = 0;
    out_ready = 1;
  endfunction

  // Only a link reset moves the flags between edges. A change that the
  // rising edge did not make is found at the falling edge after it.
  function automatic void check_changes(string name, ref real changes [$]);
    foreach (changes[k])
      if (changes[k] != rise_ns) begin
        string cause = "";
        string side = changes[k] < rise_ns ? "before" : "after";
        if (core_fell_once && changes[k] >= core_fall_ns && changes[k] - core_fall_ns < 100.0)
          cause = $sformatf(", %0.2f ns after rst_core_n fell", changes[k] - core_fall_ns);
        scoreboard::bench_fail($sformatf("%s changed at %0.2f ns, %0.2f ns %s the rising clk_link edge, with rst_link_n high%s",
                                         name, changes[k], changes[k] < rise_ns ? rise_ns - changes[k] : changes[k] - rise_ns,
                                         side, cause), 1);
      end
    changes.delete();
  endfunction

  // a reset withdraws an offer that the controller has dropped
  always @(negedge rst_link_n or negedge rst_core_n)
    if (link_queue.size() == 0 || in_data !== link_queue[0].word)
      in_valid = 0;

  // Sample mid-cycle and drive for the next rising edge, as in the core groups.
  always @(negedge clk_link) begin
    bit keep_offer;
    if ($realtime > 0.0) begin
      reset_seen = !rst_link_n;
      check_changes("link_in_ready", ready_changes);
      check_changes("link_out_valid", valid_changes);

      // Closed ports in reset. A core reset alone closes them at the third
      // rising edge after its fall.
      if (!rst_link_n) begin
        if (in_ready)
          scoreboard::bench_fail("link_in_ready high in reset", 1);
        if (out_valid)
          scoreboard::bench_fail("link_out_valid high in reset", 1);
      end
      else if (!rst_core_n && (!core_fell_once || core_edges >= 3)) begin
        if (in_ready)
          scoreboard::bench_fail($sformatf("link_in_ready high in core reset, %0d clk_link edges after its fall", core_edges), 1);
        if (out_valid)
          scoreboard::bench_fail($sformatf("link_out_valid high in core reset, %0d clk_link edges after its fall", core_edges), 1);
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
    rise_ns = $realtime;
    if (core_fell_once && core_edges < 1000)
      core_edges++;
    ready_at_edge = ready_change_ns == $realtime ? ready_before : ready_now;
    valid_at_edge = valid_change_ns == $realtime ? valid_before : valid_now;
    data_at_edge = data_change_ns == $realtime ? data_before : data_now;

    // Both ports are closed at every edge from a link reset's fall, however
    // close to the edge it falls, until the reset is released. A core reset
    // alone may leave them open up to its third edge, and they are low at
    // the fourth, however short the reset.
    if (link_fell || (!rst_link_n && link_fell_once)
        || (core_fell_once && core_edges >= 4 && (!rst_core_n || core_edges == 4))) begin
      string cause;
      if (link_fell || (!rst_link_n && link_fell_once))
        cause = $sformatf("%0.2f ns after rst_link_n fell", $realtime - link_fall_ns);
      else
        cause = $sformatf("%0d after rst_core_n fell (%0.2f ns)", core_edges, $realtime - core_fall_ns);
      if (ready_at_edge !== 1'b0)
        scoreboard::bench_fail($sformatf("link_in_ready %b at the clk_link edge %s", ready_at_edge, cause), 1);
      if (valid_at_edge !== 1'b0)
        scoreboard::bench_fail($sformatf("link_out_valid %b at the clk_link edge %s", valid_at_edge, cause), 1);
    end
    link_fell = 0;

    // the controller's view of the edge
    if (sample_lead_ns > 0.0) begin
      ready_at_edge = ready_early;
      valid_at_edge = valid_early;
      data_at_edge = data_early;
    end

    live = rst_link_n && !reset_seen;
    if (live && in_valid && ready_at_edge === 1'b1) begin
      entry = link_queue.pop_front();
      if (entry.row >= 0)
        row_accept_ns[entry.row] = $realtime;
      if (trace)
        $display("%0.1f ns: link in  %h", $realtime, entry.word);
      words_accepted++;
      if (closing)
        closing_words_in++;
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

    if (closing) begin
      closing_edges++;
      if (closing_edges == 3)
        scoreboard::close_core_window();
    end
  end

endmodule
