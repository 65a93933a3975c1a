// Pattern buffer: a circular queue of 512 rows over eight macros
//
// The decoder writes a row one link word at a time on port 0, word w into
// macros 2w and 2w+1, and the row joins the queue only when its fourth word
// is written, so a partial row left by a clear is simply overwritten later.
// The engine reads one row per shift on port 1 through the read address
// register, its R0 stage. A row is released one cycle after its read, at the
// edge where the macros latch the read address, so a write can never meet a
// read of the same row.
module scb_pattern_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         dft_mode,
  input  logic         write_valid,
  input  logic [1:0]   write_word,
  input  logic [63:0]  write_data,
  output logic         full,
  input  logic         issue,
  input  logic         issue_valid,
  output logic [255:0] read_data,
  output logic [9:0]   occupancy
);
  localparam int MACROS = 8;
  localparam int WORDS = 4;

  logic             row_written;
  logic [WORDS-1:0] pair_write;
  logic [8:0]       write_addr;
  logic [8:0]       read_addr;

  assign full = occupancy[9];
  assign row_written = write_valid && write_word == 2'd3;

  for (genvar w = 0; w < WORDS; w++) begin : g_pair
    assign pair_write[w] = write_valid && write_word == 2'(w);
  end

  // read_addr holds the row of the last read, so the first read after a
  // clear is row 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr <= '1;
      occupancy <= '0;
    end else if (clear) begin
      write_addr <= '0;
      read_addr <= '1;
      occupancy <= '0;
    end else begin
      if (row_written)
        write_addr <= write_addr + 9'd1;
      if (issue)
        read_addr <= read_addr + 9'd1;
      occupancy <= occupancy + 10'(row_written) - 10'(issue_valid);
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    scb_sram_512x32 u_sram (
      .clk         (clk),
      .dft_mode    (dft_mode),
      .write_enable(pair_write[m/2]),
      .write_addr  (write_addr),
      .write_data  (write_data[32*(m%2) +: 32]),
      .read_enable (issue_valid),
      .read_addr   (read_addr),
      .read_data   (read_data[32*m +: 32])
    );
  end

  // checks
  logic in_reset;

  assign in_reset = ~rst_n;

  // no row word while full
  a_write_not_full: assert property (@(posedge clk) disable iff (in_reset)
    write_valid |-> !full);
endmodule
