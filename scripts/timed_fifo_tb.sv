// Timed testbench of the receive FIFO's netlist, with link reset falls swept across a link clock edge
`timescale 1ns / 1ps

module timed_fifo_tb;
  // clock periods and netlist probes, written for each netlist
  `include "timed_fifo_probes.svh"

  localparam real DRIVE_DELAY = 2.0;
  localparam logic [3:0] OPCODE = 4'h1;
  localparam int LEAD_WORDS = 18;
  localparam int RESET_CYCLES = 3;
  localparam int AFTER_CYCLES = 10;
  localparam int DRAIN_CYCLES = 8;

  logic        link_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        link_hold = 1'b1;
  logic        link_cleared = 1'b1;
  logic        link_in_valid = 1'b0;
  logic [63:0] link_in_data = '0;
  logic        link_in_ready;
  logic        core_hold = 1'b1;
  logic        core_cleared = 1'b1;
  logic        read_valid;
  logic [64:0] read_word;

  always #(LINK_PERIOD / 2) link_clk = ~link_clk;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  timed_fifo_dut u_dut (
    .link_clk     (link_clk),
    .link_rst_n   (link_rst_n),
    .link_hold    (link_hold),
    .link_cleared (link_cleared),
    .link_in_valid(link_in_valid),
    .link_in_data (link_in_data),
    .link_in_ready(link_in_ready),
    .core_clk     (core_clk),
    .core_hold    (core_hold),
    .core_cleared (core_cleared),
    .read_valid   (read_valid),
    .read_word    (read_word)
  );

  // link side: a running count, one single-word packet a word
  logic [31:0] count = '0;

  always @(posedge link_clk) begin
    if (link_in_valid && link_in_ready === 1'b1)
      count <= count + 1;
    #(DRIVE_DELAY) link_in_data <= {OPCODE, 28'h0, count};
  end

  // After a reset the count jumps ahead, so a word whose acceptance was
  // ambiguous at the reset edge can never come back as a repeat.
  always @(posedge link_rst_n)
    count <= (count | 32'hfff) + 1;

  // core side
  logic core_flush = 1'b1;

  always @(posedge core_clk) begin
    #(DRIVE_DELAY);
    core_hold <= core_flush;
    core_cleared <= core_flush;
  end

  logic [31:0] last_count = '0;
  int reads = 0;
  int reads_after_reset = 0;
  int stale = 0;
  int unknown = 0;
  bit released = 1'b0;

  always @(posedge core_clk) begin
    if (read_valid !== 1'b0 && !core_hold) begin
      reads++;
      if (released)
        reads_after_reset++;
      if ((^{read_valid, read_word}) === 1'bx) begin
        unknown++;
        $display("timed_fifo: unknown read at %0t ps: valid %b word %h", $time, read_valid, read_word);
      end else if (!read_word[64] || read_word[63:60] != OPCODE || read_word[31:0] <= last_count) begin
        stale++;
        $display("timed_fifo: stale read at %0t ps: count %0d after %0d (flag %b)", $time, read_word[31:0],
                 last_count, read_word[64]);
      end else begin
        last_count = read_word[31:0];
      end
    end
  end

  // flush between steps
  task automatic flush();
    @(posedge link_clk);
    #(DRIVE_DELAY);
    link_in_valid = 1'b0;
    link_hold = 1'b1;
    link_cleared = 1'b1;
    core_flush = 1'b1;
    repeat (4) @(posedge link_clk);
    #(DRIVE_DELAY);
    link_hold = 1'b0;
    link_cleared = 1'b0;
    core_flush = 1'b0;
    repeat (2) @(posedge link_clk);
  endtask

  // one step of the sweep
  task automatic sweep_step(input int step, input int offset_ps, input int shift);
    realtime edge_time;
    realtime fall_time;
    logic [3:0] pointer_before;
    logic [3:0] pointer_after;
    logic [15:0] entry_before;
    logic [15:0] entry_after;
    logic [15:0] entries_at_edge [8];
    int index;

    flush();
    reads = 0;
    reads_after_reset = 0;
    released = 1'b0;
    stale = 0;
    unknown = 0;

    #(DRIVE_DELAY);
    link_in_valid = 1'b1;
    repeat (LEAD_WORDS + shift) @(posedge link_clk);

    // The target edge is the next one. Its state is taken at the edge itself,
    // before any clock-to-output delay, and half a period later.
    edge_time = $realtime + LINK_PERIOD;
    fall_time = edge_time + offset_ps / 1000.0;
    fork
      begin
        #(fall_time - $realtime);
        link_rst_n = 1'b0;
      end
      begin
        @(posedge link_clk);
        if (u_dut.POINTER_CYCLES == 0)
          sample_write(LINK_PERIOD / 2, index, pointer_before, pointer_after, entry_before, entry_after);
        else begin
          // The word is written at the target edge into the entry that the
          // pointer passes one link clock later.
          for (int e = 0; e < 8; e++)
            entries_at_edge[e] = entry_low[e];
          #(LINK_PERIOD / 2);
          index = gray_index(write_pointer);
          entry_before = entries_at_edge[index];
          entry_after = entry_low[index];
          @(posedge link_clk);
          pointer_before = write_pointer;
          #(LINK_PERIOD / 2);
          pointer_after = write_pointer;
        end
      end
    join

    repeat (RESET_CYCLES) @(posedge link_clk);
    #(LINK_PERIOD / 2);
    link_rst_n = 1'b1;
    released = 1'b1;
    repeat (AFTER_CYCLES) @(posedge link_clk);
    #(DRIVE_DELAY);
    link_in_valid = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge link_clk);

    report_step(step, offset_ps, edge_time, index, pointer_before, pointer_after, entry_before, entry_after,
                reads, reads_after_reset, stale, unknown);
  endtask

  `include "timed_fifo_steps.svh"
endmodule
