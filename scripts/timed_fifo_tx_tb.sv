// Timed testbench of the transmit FIFO's netlist, with write_valid and core_run falls swept across a core clock edge
`timescale 1ns / 1ps

module timed_fifo_tx_tb;
  // clock periods and netlist probes, written for each netlist
  `include "timed_fifo_probes.svh"

  localparam real DRIVE_DELAY = 2.0;
  localparam real DECIDE_DELAY = 5.0;
  localparam logic [3:0] OPCODE = 4'h1;
  localparam int LEAD_CYCLES = 24;
  localparam int FLUSH_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int DRAIN_CYCLES = 24;
  localparam int SEARCH_CYCLES = 64;

  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        core_run = 1'b0;
  logic        core_hold = 1'b1;
  logic        core_cleared = 1'b1;
  logic        write_valid = 1'b0;
  logic [63:0] write_word = '0;
  logic        write_ready;
  logic        link_hold = 1'b1;
  logic        link_cleared = 1'b1;
  logic        link_out_valid;
  logic [63:0] link_out_data;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(LINK_PERIOD / 2) link_clk = ~link_clk;

  timed_fifo_dut u_dut (
    .core_clk      (core_clk),
    .core_run      (core_run),
    .core_hold     (core_hold),
    .core_cleared  (core_cleared),
    .write_valid   (write_valid),
    .write_word    (write_word),
    .write_ready   (write_ready),
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .link_hold     (link_hold),
    .link_cleared  (link_cleared),
    .link_out_valid(link_out_valid),
    .link_out_data (link_out_data)
  );

  // core side: a running count, one word a push
  // The count sits above bit 1, which the c572c29 link side may set in the
  // first word after its reset.
  logic [31:0] count = 32'd1;

  always @(posedge core_clk) begin
    if (write_valid === 1'b1 && write_ready === 1'b1)
      count <= count + 1;
    #(DRIVE_DELAY) write_word <= {OPCODE, 26'h0, count, 2'b00};
  end

  // link side, always taking
  logic link_flush = 1'b1;

  always @(posedge link_clk) begin
    #(DRIVE_DELAY);
    link_hold <= link_flush;
    link_cleared <= link_flush;
  end

  logic [31:0] last_count = '0;
  int taken = 0;
  int taken_after_fall = 0;
  int stale = 0;
  int unknown = 0;
  bit fallen = 1'b0;

  always @(posedge link_clk) begin
    if (link_out_valid !== 1'b0) begin
      taken++;
      if (fallen)
        taken_after_fall++;
      if ((^{link_out_valid, link_out_data}) === 1'bx) begin
        unknown++;
        $display("timed_fifo: unknown word taken at %0t ps: valid %b data %h", $time, link_out_valid,
                 link_out_data);
      end else if (link_out_data[63:60] != OPCODE || link_out_data[33:2] <= last_count) begin
        stale++;
        $display("timed_fifo: stale word taken at %0t ps: count %0d after %0d", $time, link_out_data[33:2],
                 last_count);
      end else begin
        last_count = link_out_data[33:2];
      end
    end
  end

  // flush between steps
  // The count jumps ahead first, so a word whose push was ambiguous at the
  // swept edge can never come back as a repeat.
  task automatic flush();
    @(posedge core_clk);
    count <= (count | 32'hfff) + 1;
    #(DRIVE_DELAY);
    core_hold = 1'b1;
    core_cleared = 1'b1;
    link_flush = 1'b1;
    repeat (FLUSH_CYCLES) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_hold = 1'b0;
    core_cleared = 1'b0;
    link_flush = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
  endtask

  // one step of the sweep
  task automatic sweep_step(input int step, input int offset_ps, input int shift);
    realtime edge_time;
    realtime fall_time;
    logic [3:0] pointer_before;
    logic [3:0] pointer_after;
    logic [15:0] entry_before;
    logic [15:0] entry_after;
    int index;
    int wait_cycles;

    flush();
    taken = 0;
    taken_after_fall = 0;
    fallen = 1'b0;
    stale = 0;
    unknown = 0;

    #(DRIVE_DELAY);
    write_valid = 1'b1;
    core_run = 1'b1;
    repeat (LEAD_CYCLES) @(posedge core_clk);

    // The target is the next edge at which the FIFO is not full and the write
    // pointer stands at the step's entry, both known once the registers have
    // settled after the edge before it.
    wait_cycles = 0;
    do begin
      @(posedge core_clk);
      #(DECIDE_DELAY);
      if (++wait_cycles > SEARCH_CYCLES)
        $fatal(1, "timed_fifo: step %0d found no push into entry %0d", step, shift);
    end while (write_ready !== 1'b1 || gray_index(write_pointer) != shift);

    // The entry is written WRITE_CYCLES core clocks after the target edge.
    edge_time = $realtime - DECIDE_DELAY + CORE_PERIOD;
    fall_time = edge_time + offset_ps / 1000.0;
    fork
      begin
        #(fall_time - $realtime);
        write_valid = 1'b0;
        core_run = 1'b0;
        fallen = 1'b1;
      end
      begin
        @(posedge core_clk);
        repeat (u_dut.WRITE_CYCLES) @(posedge core_clk);
        sample_write(CORE_PERIOD / 2, index, pointer_before, pointer_after, entry_before, entry_after);
      end
    join

    // The link side empties the FIFO before the flush, so that a stale last
    // entry is taken.
    repeat (DRAIN_CYCLES) @(posedge core_clk);

    report_step(step, offset_ps, edge_time, index, pointer_before, pointer_after, entry_before, entry_after,
                taken, taken_after_fall, stale, unknown);
  endtask

  `include "timed_fifo_steps.svh"
endmodule
