// Phase shifter from the ring state to the 64 scan-in bits
module scb_phase_shifter
  import scb_tables_pkg::*;
(
  input  logic [RING_BITS-1:0]   ring,
  output logic [CHAIN_COUNT-1:0] scan_in
);
  for (genvar j = 0; j < CHAIN_COUNT; j++) begin : g_chain
    assign scan_in[j] = ring[PHASE_TAP_A[j]] ^ ring[PHASE_TAP_B[j]] ^ ring[PHASE_TAP_C[j]];
  end
endmodule
