// Control outputs known after the reset, on the RTL or a netlist from X
`timescale 1ns/1ps
`ifndef RESET_NS
`define RESET_NS 80.0
`endif
`ifndef METAL_REVISION
`define METAL_REVISION 0
`endif
module xprop_tb;
  localparam int CHANNELS = 14;
  localparam realtime CORE_HALF = 6.25;
  localparam realtime LINK_HALF = 10.0;
  localparam realtime RESET_LENGTH = `RESET_NS;
  localparam realtime HANDSHAKE = 12 * 2 * LINK_HALF;
  localparam realtime WINDOW = 5000.0;
  localparam logic [63:0] READ_ID = 64'h2000_0000_0000_0000;
  localparam logic [31:0] ID = 32'h5CB0_0100 + (`METAL_REVISION << 12) + CHANNELS;

  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic rst_core_n;
  logic rst_link_n;
  logic link_in_valid = 1'b0;
  logic [63:0] link_in_data = '0;
  wire  link_in_ready, link_out_valid;
  wire  [63:0] link_out_data;
  wire  [15:0] dft_so;
  wire  [CHANNELS*64-1:0] chain_in;
  wire  [CHANNELS-1:0] scan_enable, clock_enable;

  // The clocks run from time 0, the link clock 3 ns behind
  always #CORE_HALF clk_core = ~clk_core;
  initial begin
    #3.0;
    forever #LINK_HALF clk_link = ~clk_link;
  end

  sibuyan_scb dut (
    .clk_core      (clk_core),
    .clk_link      (clk_link),
    .rst_core_n    (rst_core_n),
    .rst_link_n    (rst_link_n),
    .link_in_valid (link_in_valid),
    .link_in_data  (link_in_data),
    .link_in_ready (link_in_ready),
    .link_out_valid(link_out_valid),
    .link_out_data (link_out_data),
    .link_out_ready(1'b1),
    .dft_mode      (1'b0),
    .dft_se        (1'b0),
    .dft_si        (16'd0),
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

  // Both resets together for RESET_LENGTH from time 0. The check window
  // opens when the handshake must have completed.
  realtime release_time;
  bit released = 0;
  bit checking = 0;

  initial begin
    rst_core_n = RESET_LENGTH > 0.0 ? 1'b0 : 1'b1;
    rst_link_n = RESET_LENGTH > 0.0 ? 1'b0 : 1'b1;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    release_time = $realtime;
    released = 1;
    #(HANDSHAKE);
    checking = 1;
  end

  // Unknown outputs, on every change and at both clocks' edges
  int unknown [4];
  string names [4] = '{"link_in_ready", "link_out_valid", "chN_se", "chN_ce"};

  task automatic look(int index, logic [CHANNELS-1:0] value);
    if (checking && $isunknown(value)) begin
      unknown[index]++;
      if (unknown[index] <= 3)
        $display("xprop: %s is %b at %0.1f ns", names[index], value, $realtime);
    end
  endtask

  always @(link_in_ready, link_out_valid, scan_enable, clock_enable, posedge clk_core, posedge clk_link) begin
    look(0, CHANNELS'(link_in_ready));
    look(1, CHANNELS'(link_out_valid));
    look(2, scan_enable);
    look(3, clock_enable);
  end

  // Words from the bridge after the release: known data with valid, one
  // NOTICE and the reply to one READ of ID
  int unknown_data = 0;
  int notices = 0;
  int replies = 0;
  int ready_seen = 0;

  always @(posedge clk_link) if (released) begin
    if (checking && link_in_ready === 1'b1)
      ready_seen++;
    if (link_out_valid === 1'b1) begin
      if ($isunknown(link_out_data)) begin
        unknown_data++;
        if (unknown_data <= 3)
          $display("xprop: link_out_data is %h with link_out_valid at %0.1f ns", link_out_data, $realtime);
      end
      else if (link_out_data[63:60] == 4'hC) begin
        notices++;
        $display("xprop: NOTICE %h %0.1f ns after the release", link_out_data, $realtime - release_time);
      end
      else if (link_out_data[63:60] == 4'h8 && link_out_data[31:0] == ID) begin
        replies++;
        $display("xprop: REPLY %h %0.1f ns after the release", link_out_data, $realtime - release_time);
      end
      else
        $display("xprop: unexpected word %h at %0.1f ns", link_out_data, $realtime);
    end
  end

  initial begin
    wait (checking);
    @(negedge clk_link);
    link_in_valid = 1'b1;
    link_in_data = READ_ID;
    do
      @(posedge clk_link);
    while (link_in_ready !== 1'b1 && $realtime < release_time + HANDSHAKE + WINDOW / 2);
    @(negedge clk_link);
    link_in_valid = 1'b0;
    link_in_data = '0;
  end

  initial begin
    automatic int passed = 0;
    automatic int failed = 0;
    wait (checking);
    #(WINDOW);
    for (int index = 0; index < 4; index++)
      if (unknown[index] == 0)
        passed++;
      else begin
        failed++;
        $display("xprop: %s unknown %0d times", names[index], unknown[index]);
      end
    if (unknown_data == 0)
      passed++;
    else begin
      failed++;
      $display("xprop: link_out_data unknown with valid %0d times", unknown_data);
    end
    if (ready_seen > 0 && notices == 1 && replies == 1)
      passed++;
    else begin
      failed++;
      $display("xprop: ports open for %0d link clocks, %0d NOTICE and %0d REPLY words, one of each expected",
               ready_seen, notices, replies);
    end
    $display("xprop: %0d passed, %0d failed", passed, failed);
    if (failed)
      $error("xprop: %0d checks failed", failed);
    $finish;
  end
endmodule
