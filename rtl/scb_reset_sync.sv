// Reset synchronizer: asserts at once, releases after two clock edges
//
// In dft_mode the reset pin passes straight through rst_n_sync, so that the
// scan controller owns the reset of every register during test. The second
// stage itself is also given out, for gates that must never see the pin
// without a register between.
module scb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic dft_mode,
  output logic rst_n_sync,
  output logic rst_n_stage
);
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n_sync = dft_mode ? rst_n : second_stage;
  assign rst_n_stage = second_stage;
endmodule
