// Scan shift through the bridge's chains in a netlist
`timescale 1ns/1ps
module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam int CHANNELS = 14;
  localparam int BITS = 448;
  localparam realtime HALF_PERIOD = 20.0;

  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic [15:0] dft_si = '0;
  wire  [15:0] dft_so;
  wire  [CHANNELS*64-1:0] chain_in;
  wire  [CHANNELS-1:0] scan_enable, clock_enable;
  wire  link_in_ready, link_out_valid;
  wire  [63:0] link_out_data;

  // Both clocks at the shift period, the link clock a quarter period late
  always #HALF_PERIOD clk_core = ~clk_core;
  initial begin
    #(HALF_PERIOD / 2);
    forever #HALF_PERIOD clk_link = ~clk_link;
  end

  sibuyan_scb dut (
    .clk_core      (clk_core),
    .clk_link      (clk_link),
    .rst_core_n    (1'b1),
    .rst_link_n    (1'b1),
    .link_in_valid (1'b0),
    .link_in_data  (64'd0),
    .link_in_ready (link_in_ready),
    .link_out_valid(link_out_valid),
    .link_out_data (link_out_data),
    .link_out_ready(1'b0),
    .dft_mode      (1'b1),
    .dft_se        (1'b1),
    .dft_si        (dft_si),
    .dft_so        (dft_so),
    .ch0_si (chain_in[0*64 +: 64]),  .ch0_so (64'd0), .ch0_se (scan_enable[0]),  .ch0_ce (clock_enable[0]),
    .ch1_si (chain_in[1*64 +: 64]),  .ch1_so (64'd0), .ch1_se (scan_enable[1]),  .ch1_ce (clock_enable[1]),
    .ch2_si (chain_in[2*64 +: 64]),  .ch2_so (64'd0), .ch2_se (scan_enable[2]),  .ch2_ce (clock_enable[2]),
    .ch3_si (chain_in[3*64 +: 64]),  .ch3_so (64'd0), .ch3_se (scan_enable[3]),  .ch3_ce (clock_enable[3]),
    .ch4_si (chain_in[4*64 +: 64]),  .ch4_so (64'd0), .ch4_se (scan_enable[4]),  .ch4_ce (clock_enable[4]),
    .ch5_si (chain_in[5*64 +: 64]),  .ch5_so (64'd0), .ch5_se (scan_enable[5]),  .ch5_ce (clock_enable[5]),
    .ch6_si (chain_in[6*64 +: 64]),  .ch6_so (64'd0), .ch6_se (scan_enable[6]),  .ch6_ce (clock_enable[6]),
    .ch7_si (chain_in[7*64 +: 64]),  .ch7_so (64'd0), .ch7_se (scan_enable[7]),  .ch7_ce (clock_enable[7]),
    .ch8_si (chain_in[8*64 +: 64]),  .ch8_so (64'd0), .ch8_se (scan_enable[8]),  .ch8_ce (clock_enable[8]),
    .ch9_si (chain_in[9*64 +: 64]),  .ch9_so (64'd0), .ch9_se (scan_enable[9]),  .ch9_ce (clock_enable[9]),
    .ch10_si(chain_in[10*64 +: 64]), .ch10_so(64'd0), .ch10_se(scan_enable[10]), .ch10_ce(clock_enable[10]),
    .ch11_si(chain_in[11*64 +: 64]), .ch11_so(64'd0), .ch11_se(scan_enable[11]), .ch11_ce(clock_enable[11]),
    .ch12_si(chain_in[12*64 +: 64]), .ch12_so(64'd0), .ch12_se(scan_enable[12]), .ch12_ce(clock_enable[12]),
    .ch13_si(chain_in[13*64 +: 64]), .ch13_so(64'd0), .ch13_se(scan_enable[13]), .ch13_ce(clock_enable[13])
  );

  // Pattern of chain k: alternating bits, a one walking through zeros and a
  // zero through ones at a place of its own, then a pseudo-random run from a
  // seed of its own
  function automatic logic pattern(int chain, int bit_index);
    logic [15:0] lfsr;
    if (bit_index < 64)
      return logic'((bit_index + chain) % 2);
    if (bit_index < 160)
      return bit_index == 70 + 5 * chain;
    if (bit_index < 256)
      return bit_index != 166 + 5 * chain;
    lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
    for (int step = 256; step <= bit_index; step++)
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    return lfsr[0];
  endfunction

  int errors [CHAINS];
  int checked [CHAINS];
  bit done [CHAINS];

  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    wire clock = ON_LINK[k] ? clk_link : clk_core;
    int shifts = 0;

    initial
      dft_si[k] = pattern(k, 0);

    always @(posedge clock)
      shifts <= shifts + 1;

    // After n rising edges the last flip-flop holds bit n - LENGTH, and the
    // scan input is set to bit n for the next edge.
    always @(negedge clock) begin
      automatic int bit_index = shifts - LENGTH[k];
      if (bit_index >= 0 && bit_index < BITS && !done[k]) begin
        checked[k]++;
        if (dft_so[k] !== pattern(k, bit_index)) begin
          errors[k]++;
          if (errors[k] <= 3)
            $display("scan: dft_so[%0d] after %0d shifts is %b, bit %0d of the pattern is %b",
                     k, shifts, dft_so[k], bit_index, pattern(k, bit_index));
        end
        if (bit_index == BITS - 1)
          done[k] = 1;
      end
      dft_si[k] = pattern(k, shifts);
    end
  end

  initial begin
    automatic int longest = 0;
    automatic int passed = 0;
    automatic int failed = 0;
    for (int k = 0; k < CHAINS; k++)
      longest = LENGTH[k] > longest ? LENGTH[k] : longest;
    #((longest + BITS + 4) * 2 * HALF_PERIOD);
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] == 0 && checked[k] == BITS && LENGTH[k] > 0)
        passed++;
      else begin
        failed++;
        $display("scan: chain %0d of %0d flip-flops failed, %0d of %0d bits wrong", k, LENGTH[k], errors[k], checked[k]);
      end
    end
    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed)
      $error("scan: %0d chains failed", failed);
    $finish;
  end
endmodule
