// Receive FIFO with two reset inputs in the timed testbench's ports; the swept
// reset is a core reset, which reaches the link side only through the flush
// handshake's flag synchronizer, so the port stays open until ready falls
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

  // The link side is reset once at power-up. It sees the core reset through
  // its two-stage flag synchronizer and then closes until the handshake ends,
  // here one link clock after the release.
  logic power_up_n = 1'b0;
  logic [1:0] core_stop_seen = 2'b11;
  logic reopened_n = 1'b0;

  initial #100 power_up_n = 1'b1;

  always @(posedge link_clk) begin
    core_stop_seen <= {core_stop_seen[0], !link_rst_n};
    reopened_n <= !core_stop_seen[1] && link_rst_n;
  end

  scb_link_rx u_fifo (
    .link_clk       (link_clk),
    .link_rst_n     (power_up_n),
    .link_ports_open(1'b1),
    .link_open_next (!core_stop_seen[1] && reopened_n && !link_hold),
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
