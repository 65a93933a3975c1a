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
  logic        sampled_out_valid;
  logic [63:0] sampled_out_data;
  bit          reset_seen;
  bit          word_held;
  logic [63:0] held_data;
  int          core_reset_cycles;
  int          ready_low_cycles;
  bit          trace;

  initial begin
    trace = $test$plusargs("trace");
    in_valid = 0;
    in_data = '0;
    out_ready = 0;
    sampled_in_ready = 0;
    sampled_out_valid = 0;
    sampled_out_data = '0;
    reset_seen = 0;
    word_held = 0;
    held_data = '0;
    core_reset_cycles = 0;
    ready_low_cycles = 0;
  end

  always @(negedge rst_link_n)
    reset_seen = 1;

  // a reset withdraws an offer that the controller has dropped
  always @(negedge rst_link_n or negedge rst_core_n)
    if (link_queue.size() == 0 || in_data !== link_queue[0].word)
      in_valid = 0;

  // Sample mid-cycle and drive for the next rising edge, as in the core groups.
  always @(negedge clk_link) begin
    bit keep_offer;
    if ($realtime > 0.0) begin
      reset_seen = !rst_link_n;
      core_reset_cycles = rst_core_n ? 0 : core_reset_cycles + 1;

      // closed ports in reset; the link side learns of a core reset through
      // a two-stage synchronizer, so it may take three link clocks to close
      if (!rst_link_n || core_reset_cycles > 3) begin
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
      sampled_out_valid = out_valid;
      sampled_out_data = out_data;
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
    live = rst_link_n && !reset_seen;
    if (live && in_valid && sampled_in_ready) begin
      entry = link_queue.pop_front();
      if (entry.row >= 0)
        row_accept_ns[entry.row] = $realtime;
      if (trace)
        $display("%0.1f ns: link in  %h", $realtime, entry.word);
      words_accepted++;
    end
    word_held = 0;
    if (live && sampled_out_valid === 1'b1) begin
      if (trace && out_ready)
        $display("%0.1f ns: link out %h", $realtime, sampled_out_data);
      if (out_ready)
        scoreboard::receive_word(sampled_out_data);
      else begin
        word_held = 1;
        held_data = sampled_out_data;
      end
    end
  end

endmodule
