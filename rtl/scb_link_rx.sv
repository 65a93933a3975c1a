// Receive FIFO from the link, with the link-side packet tracker
//
// Eight entries of one link word and a packet-start flag cross from clk_link
// to clk_core. The tracker knows the length of every packet from its header
// and flags the first word of each. After a core reset alone the rest of the
// interrupted packet is taken from the link and dropped, so the decoder always
// starts on a header. Pointers are Gray-coded and have no reset, because the
// flush handshake holds them at zero.
module scb_link_rx (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_open_next,
  input  logic        link_hold,
  input  logic        link_cleared,
  input  logic        link_in_valid,
  input  logic [63:0] link_in_data,
  output logic        link_in_ready,
  input  logic        core_clk,
  input  logic        core_run,
  input  logic        core_hold,
  input  logic        core_cleared,
  output logic        read_valid,
  output logic [64:0] read_word,
  input  logic        read_take,
  output logic        has_data,
  input  logic        dft_se
);
  localparam int DEPTH = 8;
  localparam logic [3:0] OP_ROWS = 4'h4;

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

  // packet tracker
  logic        accept;
  logic        first_word;
  logic        discard;
  logic        push;
  logic [11:0] words_left;

  assign accept = link_in_valid && link_in_ready;
  assign first_word = words_left == 12'd0;
  assign push = accept && (first_word || !discard);

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      words_left <= '0;
      discard <= 1'b0;
    end else begin
      if (link_cleared)
        discard <= 1'b1;
      else if (accept && first_word)
        discard <= 1'b0;
      if (accept)
        words_left <= first_word ? (link_in_data[63:60] == OP_ROWS ? {link_in_data[9:0], 2'b00} : 12'd0) : words_left - 12'd1;
    end
  end

  // write pointer and ready
  logic [3:0] write_gray;
  logic [3:0] write_gray_after;
  logic [3:0] read_gray;
  logic [3:0] read_gray_link;
  logic       full_after;

  always_ff @(posedge link_clk) begin
    if (link_hold)
      write_gray <= '0;
    else if (push)
      write_gray <= gray_increment(write_gray);
  end

  scb_sync #(
    .WIDTH(4)
  ) u_read_sync (
    .clk  (link_clk),
    .clear(link_cleared),
    .d    (read_gray),
    .q    (read_gray_link)
  );

  // link_in_ready is a register, so it looks one word ahead
  assign write_gray_after = push ? gray_increment(write_gray) : write_gray;
  assign full_after = write_gray_after == {~read_gray_link[3:2], read_gray_link[1:0]};

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      link_in_ready <= 1'b0;
    else
      link_in_ready <= link_open_next && !full_after;
  end

  // entries, each behind its own clock gate
  logic [64:0] entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    scb_clock_gate u_gate (
      .clk        (link_clk),
      .enable     (push && gray_index(write_gray) == 3'(e)),
      .test_enable(dft_se),
      .gated_clk  (entry_clk)
    );

    logic [64:0] word;

    always_ff @(posedge entry_clk)
      word <= {first_word, link_in_data};

    assign entry[e] = word;
  end

  // read side
  logic [3:0] write_gray_core;
  logic       empty;

  scb_sync #(
    .WIDTH(4)
  ) u_write_sync (
    .clk  (core_clk),
    .clear(core_cleared),
    .d    (write_gray),
    .q    (write_gray_core)
  );

  assign empty = read_gray == write_gray_core;
  assign has_data = !empty;
  assign read_valid = core_run && !empty;
  assign read_word = entry[gray_index(read_gray)];

  always_ff @(posedge core_clk) begin
    if (core_hold)
      read_gray <= '0;
    else if (read_take)
      read_gray <= gray_increment(read_gray);
  end
endmodule
