// Per-shift chain mask from the static mask and the mask code
module scb_mask_decompressor
  import scb_tables_pkg::*;
(
  input  logic [5:0]             code,
  input  logic [CHAIN_COUNT-1:0] static_mask,
  output logic [CHAIN_COUNT-1:0] mask
);
  localparam int GROUPS = CHAIN_COUNT / 4;

  logic [GROUPS-1:0]      group_hit;
  logic [GROUPS-1:0]      group_mask;
  logic [CHAIN_COUNT-1:0] dynamic_mask;

  // code[5:4]: 00 none, 01 mask group, 10 observe group, 11 mask channel
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_hit[g] = code[3:0] == 4'(g);
    assign group_mask[g] = code[5] ? (code[4] | ~group_hit[g]) : (code[4] & group_hit[g]);
    assign dynamic_mask[4*g+3:4*g] = {4{group_mask[g]}};
  end

  assign mask = static_mask | dynamic_mask;
endmodule
