// Transmit FIFO with the staged write and two link-side resets in the timed testbench's ports
module timed_fifo_dut (
  input  logic        core_clk,
  input  logic        core_run,
  input  logic        core_hold,
  input  logic        core_cleared,
  input  logic        write_valid,
  input  logic [63:0] write_word,
  output logic        write_ready,
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_hold,
  input  logic        link_cleared,
  output logic        link_out_valid,
  output logic [63:0] link_out_data
);
  // entry written and pointer advanced one core clock after the push
  localparam int WRITE_CYCLES = 1;

  // The entry clock is the core clock without the core's clock gate, so it
  // lacks that gate's delay. Both link-side resets are the power-up reset.
  scb_link_tx u_fifo (
    .core_clk       (core_clk),
    .entry_clk      (core_clk),
    .core_run       (core_run),
    .core_hold      (core_hold),
    .core_cleared   (core_cleared),
    .write_valid    (write_valid),
    .write_word     (write_word),
    .write_ready    (write_ready),
    .has_data       (),
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_n),
    .link_core_rst_n(link_rst_n),
    .link_ports_open(link_rst_n),
    .link_run       (1'b1),
    .link_open_next (1'b1),
    .link_hold      (link_hold),
    .link_cleared   (link_cleared),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .link_out_ready (1'b1),
    .dft_se         (1'b0)
  );
endmodule
