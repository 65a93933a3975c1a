// Ring generator of one channel (R4 ring state)
module scb_ring_generator
  import scb_tables_pkg::*;
(
  input  logic                   clk,
  input  logic                   restart,
  input  logic [INJECT_BITS-1:0] inject,
  output logic [RING_BITS-1:0]   next_state
);
  logic [RING_BITS-1:0] state;
  logic [RING_BITS-1:0] current;
  logic [RING_BITS-1:0] injected;
  logic                 feedback;

  // a new pattern starts from the cleared ring
  assign current = restart ? '0 : state;
  assign feedback = current[RING_BITS-1];

  always_comb begin
    injected = '0;
    for (int k = 0; k < INJECT_BITS; k++)
      injected[INJECT_TAP[k]] = inject[k];
  end

  assign next_state = {current[RING_BITS-2:0], feedback} ^ (RING_FEEDBACK & {RING_BITS{feedback}}) ^ injected;

  // clk is gated to the shifts, so the ring steps at every edge it sees
  always_ff @(posedge clk)
    state <= next_state;
endmodule
