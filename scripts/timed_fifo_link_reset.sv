// Receive FIFO with two reset inputs in the timed testbench's ports; the swept
// reset is a link reset
module timed_fifo_dut (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_hold,
  input  logic        link_cleared,
  input  logic        link_in_valid,
  input  logic [63:0] link_in_data,
  output logic        link_in_ready,
  input  logic        core_clk,
  input  logic        core_hold,
  input  logic        core_cleared,
  output logic        read_valid,
  output logic [64:0] read_word
);
  // link clocks from a word's entry write to the pointer advance past it
  localparam int POINTER_CYCLES = 1;

  // The handshake closes the port at once with the reset and opens it again
  // at a link clock edge some time after the release.
  logic reopened_n = 1'b0;

  always @(posedge link_clk)
    reopened_n <= link_rst_n;

  scb_link_rx u_fifo (
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_n),
    .link_ports_open(link_rst_n),
    .link_open_next (link_rst_n && reopened_n && !link_hold),
    .link_hold      (link_hold),
    .link_cleared   (link_cleared),
    .link_in_valid  (link_in_valid),
    .link_in_data   (link_in_data),
    .link_in_ready  (link_in_ready),
    .core_clk       (core_clk),
    .core_run       (1'b1),
    .core_hold      (core_hold),
    .core_cleared   (core_cleared),
    .read_valid     (read_valid),
    .read_word      (read_word),
    .read_take      (read_valid),
    .has_data       (),
    .dft_se         (1'b0)
  );
endmodule
