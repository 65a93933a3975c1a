// Steps of a timed FIFO sweep, shared by the receive and transmit testbenches

function automatic int gray_index(input logic [3:0] gray);
  logic [3:0] binary;
  binary[3] = gray[3];
  for (int i = 2; i >= 0; i--)
    binary[i] = binary[i+1] ^ gray[i];
  return binary[2:0];
endfunction

// Write pointer and the low bits of the entry it points at, taken at a write
// edge itself, before any clock-to-output delay, and half a period later
task automatic sample_write(input realtime half_period, output int index, output logic [3:0] pointer_before,
                            output logic [3:0] pointer_after, output logic [15:0] entry_before,
                            output logic [15:0] entry_after);
  pointer_before = write_pointer;
  index = gray_index(pointer_before);
  entry_before = entry_low[index];
  #(half_period);
  pointer_after = write_pointer;
  entry_after = entry_low[index];
endtask

task automatic report_step(input int step, input int offset_ps, input realtime edge_time, input int index,
                           input logic [3:0] pointer_before, input logic [3:0] pointer_after,
                           input logic [15:0] entry_before, input logic [15:0] entry_after, input int reads,
                           input int reads_after_reset, input int stale, input int unknown);
  $display("timed_fifo step %0d offset_ps %0d edge_ps %0d index %0d pointer %h %h advanced %s written %s reads %0d after_reset %0d stale %0d unknown %0d",
           step, offset_ps, longint'(edge_time * 1000.0), index, pointer_before, pointer_after,
           (^{pointer_before, pointer_after}) === 1'bx ? "x" : (pointer_after != pointer_before ? "1" : "0"),
           (^{entry_before, entry_after}) === 1'bx ? "x" : (entry_after != entry_before ? "1" : "0"),
           reads, reads_after_reset, stale, unknown);
endtask

// power-up link reset, then a step for each line of the steps file
initial begin
  string steps_file;
  int handle;
  int offset_ps;
  int shift;
  int step;

  if (!$value$plusargs("steps=%s", steps_file))
    $fatal(1, "timed_fifo: no +steps=FILE");
  handle = $fopen(steps_file, "r");
  if (handle == 0)
    $fatal(1, "timed_fifo: cannot open %s", steps_file);

  repeat (5) @(posedge link_clk);
  #(LINK_PERIOD / 2);
  link_rst_n = 1'b1;

  step = 0;
  while ($fscanf(handle, "%d %d", offset_ps, shift) == 2) begin
    sweep_step(step, offset_ps, shift);
    step++;
  end
  $display("timed_fifo done %0d steps", step);
  $finish;
end
