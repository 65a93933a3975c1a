// Pattern buffer: a circular queue of 512 rows over eight macros
//
// The decoder writes whole rows on port 0 and the engine reads one row per
// shift on port 1. The read address register is the engine's R0 stage. A row
// is released one cycle after its read, at the edge where the macros latch
// the read address, so a write can never meet a read of the same row.
module scb_pattern_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         dft_mode,
  input  logic         write_valid,
  input  logic [255:0] write_data,
  output logic         full,
  input  logic         issue,
  input  logic         issue_valid,
  output logic [255:0] read_data,
  output logic [9:0]   occupancy
);
  localparam int MACROS = 8;

  logic       write;
  logic [8:0] write_addr;
  logic [8:0] read_addr;

  assign full = occupancy[9];
  assign write = write_valid && !full;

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
      if (write)
        write_addr <= write_addr + 9'd1;
      if (issue)
        read_addr <= read_addr + 9'd1;
      occupancy <= occupancy + 10'(write) - 10'(issue_valid);
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    scb_sram_512x32 u_sram (
      .clk         (clk),
      .dft_mode    (dft_mode),
      .write_enable(write),
      .write_addr  (write_addr),
      .write_data  (write_data[32*m +: 32]),
      .read_enable (issue_valid),
      .read_addr   (read_addr),
      .read_data   (read_data[32*m +: 32])
    );
  end
endmodule
