// Transmit FIFO to the link
//
// Eight link words cross from clk_core to clk_link and leave through the
// link_out register, which holds a word until the controller takes it.
// Pointers are Gray-coded and have no reset, because the flush handshake holds
// them at zero.
//
// A word first goes into a stage behind its own clock gate, which toggles a
// flag as it loads. In the next cycle the entry write and the pointer advance
// both follow that flag alone, because a core reset clears the word's valid
// and ready asynchronously and could otherwise reach one and not the other.
// The link side keeps both NOTICE causes and sets them into the NOTICE as it
// leaves. A cause is cleared only when a NOTICE carrying it is taken.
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
  input  logic        link_core_rst_n,
  input  logic        link_ports_open,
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
  localparam logic [3:0] OP_NOTICE = 4'hC;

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
  logic [3:0]  write_gray;
  logic [3:0]  write_gray_staged;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_core;
  logic        push;
  logic        staged;
  logic        stage_toggle;
  logic        stage_seen;
  logic [63:0] stage_word;

  scb_sync #(
    .WIDTH(4)
  ) u_read_sync (
    .clk  (core_clk),
    .clear(core_cleared),
    .d    (read_gray),
    .q    (read_gray_core)
  );

  assign staged = stage_toggle != stage_seen;
  assign write_gray_staged = staged ? gray_increment(write_gray) : write_gray;
  assign write_ready = core_run && write_gray_staged != {~read_gray_core[3:2], read_gray_core[1:0]};
  assign has_data = staged || write_gray != read_gray_core;
  assign push = write_valid && write_ready;

  // stage
  logic stage_clk;

  // The hold also opens the gate, so that the flush clears the toggle.
  scb_clock_gate u_stage_gate (
    .clk        (entry_clk),
    .enable     (push || core_hold),
    .test_enable(dft_se),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_word <= write_word;
    stage_toggle <= !core_hold && !stage_toggle;
  end

  always_ff @(posedge core_clk)
    stage_seen <= !core_hold && stage_toggle;

  always_ff @(posedge core_clk) begin
    if (core_hold)
      write_gray <= '0;
    else if (staged)
      write_gray <= gray_increment(write_gray);
  end

  // entries, each behind its own clock gate
  logic [63:0] entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic gated_clk;

    scb_clock_gate u_gate (
      .clk        (entry_clk),
      .enable     (staged && gray_index(write_gray) == 3'(e)),
      .test_enable(dft_se),
      .gated_clk  (gated_clk)
    );

    logic [63:0] word;

    always_ff @(posedge gated_clk)
      word <= stage_word;

    assign entry[e] = word;
  end

  // read side
  logic [3:0]  write_gray_link;
  logic        empty;
  logic        pop;
  logic        out_valid;
  logic        notice_taken;
  logic        notice_link;
  logic        notice_core;
  logic [63:0] head;
  logic [63:0] head_causes;

  scb_sync #(
    .WIDTH(4)
  ) u_write_sync (
    .clk  (link_clk),
    .clear(link_cleared),
    .d    (write_gray),
    .q    (write_gray_link)
  );

  assign empty = read_gray == write_gray_link;
  assign pop = link_run && !empty && (!out_valid || link_out_ready);
  assign head = entry[gray_index(read_gray)];
  assign head_causes = head[63:60] == OP_NOTICE ? {62'd0, notice_link, notice_core} : 64'd0;

  always_ff @(posedge link_clk) begin
    if (link_hold)
      read_gray <= '0;
    else if (pop)
      read_gray <= gray_increment(read_gray);
  end

  // link_out register, closed at once by a link reset
  assign link_out_valid = out_valid && link_ports_open;
  assign notice_taken = link_out_valid && link_out_ready && link_out_data[63:60] == OP_NOTICE;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      out_valid <= 1'b0;
      link_out_data <= '0;
    end else begin
      out_valid <= link_open_next && (pop || (out_valid && !link_out_ready));
      if (pop)
        link_out_data <= head | head_causes;
    end
  end

  // NOTICE causes, bit 1 for a link reset and bit 0 for a core reset
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n)
      notice_link <= 1'b1;
    else if (notice_taken && link_out_data[1])
      notice_link <= 1'b0;
  end

  always_ff @(posedge link_clk or negedge link_core_rst_n) begin
    if (!link_core_rst_n)
      notice_core <= 1'b1;
    else if (notice_taken && link_out_data[0])
      notice_core <= 1'b0;
  end
endmodule
