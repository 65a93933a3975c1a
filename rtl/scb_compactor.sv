// Masked XOR compactor, 64 chains into 8 outputs
module scb_compactor
  import scb_tables_pkg::*;
(
  input  logic [CHAIN_COUNT-1:0]  scan_out,
  input  logic [CHAIN_COUNT-1:0]  mask,
  output logic [COMPACT_BITS-1:0] compact
);
  logic [CHAIN_COUNT-1:0] observed;

  // the mask AND comes first, ahead of the XOR trees
  assign observed = scan_out & ~mask;

  for (genvar o = 0; o < COMPACT_BITS; o++) begin : g_output
    logic [CHAIN_COUNT-1:0] column;

    for (genvar j = 0; j < CHAIN_COUNT; j++) begin : g_chain
      assign column[j] = observed[j] & COMPACT_MAP[j][o];
    end

    assign compact[o] = ^column;
  end
endmodule
