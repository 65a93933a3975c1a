// Transmit FIFO to the link
//
// Eight link words cross from clk_core to clk_link and leave through the
// link_out register, which holds a word until the controller takes it. The
// link side marks the first word after each handshake, which is always the
// NOTICE, with its own link reset. Pointers are Gray-coded and have no reset,
// because the flush handshake holds them at zero.
module scb_link_tx (
  input  logic        core_clk,
  input  logic        entry_clk,
  input  logic        core_run,
  input  logic        core_hold,
  input  logic        core_cleared,
  input  logic        write_valid,
  input  logic [63:0] write_word,
  output logic        write_ready,
  output logic        has_data,
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_run,
  input  logic        link_open_next,
  input  logic        link_hold,
  input  logic        link_cleared,
  output logic        link_out_valid,
  output logic [63:0] link_out_data,
  input  logic        link_out_ready,
  input  logic        dft_se
);
  localparam int DEPTH = 8;

  function automatic logic [3:0] gray_increment(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    binary = binary + 4'd1;
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [2:0] gray_index(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary[2:0];
  endfunction

  // write side
  logic [3:0] write_gray;
  logic [3:0] read_gray;
  logic [3:0] read_gray_core;
  logic       push;

  scb_sync #(
    .WIDTH(4)
  ) u_read_sync (
    .clk  (core_clk),
    .clear(core_cleared),
    .d    (read_gray),
    .q    (read_gray_core)
  );

  assign write_ready = core_run && write_gray != {~read_gray_core[3:2], read_gray_core[1:0]};
  assign has_data = write_gray != read_gray_core;
  assign push = write_valid && write_ready;

  always_ff @(posedge core_clk) begin
    if (core_hold)
      write_gray <= '0;
    else if (push)
      write_gray <= gray_increment(write_gray);
  end

  // entries, each behind its own clock gate
  logic [63:0] entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic gated_clk;

    scb_clock_gate u_gate (
      .clk        (entry_clk),
      .enable     (push && gray_index(write_gray) == 3'(e)),
      .test_enable(dft_se),
      .gated_clk  (gated_clk)
    );

    logic [63:0] word;

    always_ff @(posedge gated_clk)
      word <= write_word;

    assign entry[e] = word;
  end

  // read side
  logic [3:0]  write_gray_link;
  logic        empty;
  logic        pop;
  logic        notice_link;
  logic [63:0] head;

  scb_sync #(
    .WIDTH(4)
  ) u_write_sync (
    .clk  (link_clk),
    .clear(link_cleared),
    .d    (write_gray),
    .q    (write_gray_link)
  );

  assign empty = read_gray == write_gray_link;
  assign pop = link_run && !empty && (!link_out_valid || link_out_ready);
  assign head = entry[gray_index(read_gray)];

  always_ff @(posedge link_clk) begin
    if (link_hold)
      read_gray <= '0;
    else if (pop)
      read_gray <= gray_increment(read_gray);
  end

  // NOTICE bit 1 tells of a link reset, which only this side has seen
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_out_valid <= 1'b0;
      link_out_data <= '0;
      notice_link <= 1'b1;
    end else begin
      link_out_valid <= link_open_next && (pop || (link_out_valid && !link_out_ready));
      if (pop) begin
        link_out_data <= {head[63:2], head[1] | notice_link, head[0]};
        notice_link <= 1'b0;
      end
    end
  end
endmodule
