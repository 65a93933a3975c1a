// Receive FIFO from the link, with the link-side packet tracker
//
// Eight entries of one link word and a packet-start flag cross from clk_link
// to clk_core. The tracker knows the length of every packet from its header
// and flags the first word of each. After a core reset alone the rest of the
// interrupted packet is taken from the link and dropped, so the decoder always
// starts on a header. Pointers are Gray-coded and have no reset, because the
// flush handshake holds them at zero.
//
// A link reset closes link_in_ready at once, so it can land just before any
// edge. We register the transfer once, in accepted, and let the tracker
// and the write pointer act on that register one cycle later. The word itself
// is written at the transfer into the next free entry whenever the port's
// register is set, so an entry is always written before the pointer passes
// it, and no asynchronous clear reaches the pointer or an entry's gate.
module scb_link_rx (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_ports_open,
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

  // port
  logic ready;
  logic accept;
  logic accepted;
  logic link_released;

  assign link_in_ready = ready && link_ports_open;
  assign accept = link_in_valid && link_in_ready;

  always_ff @(posedge link_clk) begin
    accepted <= accept;
    link_released <= link_rst_n;
  end

  // packet tracker, on the word taken at the last edge
  logic [9:0]  rows_taken;
  logic [3:0]  write_gray;
  logic        first_word;
  logic        discard;
  logic        push;
  logic [11:0] words_left;
  logic [11:0] words_left_next;
  logic        discard_next;

  // row count of the last word offered while ready was set, zero unless ROWS
  always_ff @(posedge link_clk) begin
    if (!link_released)
      rows_taken <= '0;
    else if (link_in_valid && ready)
      rows_taken <= link_in_data[63:60] == OP_ROWS ? link_in_data[9:0] : 10'd0;
  end

  assign first_word = words_left == 12'd0;
  assign push = accepted && (first_word || !discard);

  always_comb begin
    words_left_next = words_left;
    discard_next = discard;
    if (!link_released) begin
      words_left_next = '0;
      discard_next = 1'b0;
    end else begin
      if (link_cleared)
        discard_next = 1'b1;
      else if (accepted && first_word)
        discard_next = 1'b0;
      if (accepted)
        words_left_next = first_word ? {rows_taken, 2'b00} : words_left - 12'd1;
    end
  end

  always_ff @(posedge link_clk) begin
    words_left <= words_left_next;
    discard <= discard_next;
  end

  // write pointer and ready
  logic [3:0] write_gray_next;
  logic [3:0] write_gray_after;
  logic [3:0] read_gray;
  logic [3:0] read_gray_link;
  logic       full_after;

  assign write_gray_next = push ? gray_increment(write_gray) : write_gray;

  always_ff @(posedge link_clk) begin
    if (link_hold)
      write_gray <= '0;
    else
      write_gray <= write_gray_next;
  end

  scb_sync #(
    .WIDTH(4)
  ) u_read_sync (
    .clk  (link_clk),
    .clear(link_cleared),
    .d    (read_gray),
    .q    (read_gray_link)
  );

  // The entry after the one that a word taken now would fill must be free too,
  // because that word is pushed only in the next cycle.
  assign write_gray_after = accept ? gray_increment(write_gray_next) : write_gray_next;
  assign full_after = write_gray_after == {~read_gray_link[3:2], read_gray_link[1:0]};

  always_ff @(posedge link_clk)
    ready <= link_open_next && !full_after;

  // entries, each behind its own clock gate
  logic [64:0] entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    scb_clock_gate u_gate (
      .clk        (link_clk),
      .enable     (link_in_valid && ready && gray_index(write_gray_next) == 3'(e)),
      .test_enable(dft_se),
      .gated_clk  (entry_clk)
    );

    logic [64:0] word;

    always_ff @(posedge entry_clk)
      word <= {words_left_next == 12'd0, link_in_data};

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
