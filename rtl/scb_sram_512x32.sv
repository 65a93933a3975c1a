// Pattern buffer macro: port 0 writes, port 1 reads
module scb_sram_512x32 (
  input  logic        clk,
  input  logic        dft_mode,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);
  // port 0 is only ever written, so its read data stays open
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (clk),
    .csb0  (~write_enable | dft_mode),
    .web0  (1'b0),
    .wmask0(4'hf),
    .addr0 (write_addr),
    .din0  (write_data),
    .dout0 (),
    .clk1  (clk),
    .csb1  (~read_enable | dft_mode),
    .addr1 (read_addr),
    .dout1 (read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */
endmodule
