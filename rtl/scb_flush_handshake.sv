// Flush handshake of one clock domain
//
// The stop and clear flags are the state itself (RUN 00, STOP 10, CLEARED
// 11, RELEASE 01), so the other domain always reads a present or previous
// state through its synchronizer.
module scb_flush_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic quiet,
  input  logic other_stop,
  input  logic other_clear,
  output logic stop,
  output logic clear,
  output logic run,
  output logic cleared,
  output logic open_next,
  output logic active
);
  localparam logic [1:0] RUN = 2'b00;
  localparam logic [1:0] STOP = 2'b10;
  localparam logic [1:0] CLEARED = 2'b11;
  localparam logic [1:0] RELEASE = 2'b01;

  logic stop_seen;
  logic clear_seen;

  scb_sync #(
    .WIDTH(2)
  ) u_flag_sync (
    .clk  (clk),
    .clear(1'b0),
    .d    ({other_stop, other_clear}),
    .q    ({stop_seen, clear_seen})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {stop, clear} <= STOP;
    end else begin
      case ({stop, clear})
        RUN:
          if (stop_seen)
            {stop, clear} <= STOP;
        STOP:
          if (stop_seen && quiet)
            {stop, clear} <= CLEARED;
        CLEARED:
          if (clear_seen)
            {stop, clear} <= RELEASE;
        default:
          if (!stop_seen)
            {stop, clear} <= RUN;
          else if (!clear_seen)
            {stop, clear} <= STOP;
      endcase
    end
  end

  assign run = !stop && !clear;
  assign cleared = stop && clear;
  assign open_next = !stop && !stop_seen;
  assign active = stop || clear || stop_seen;
endmodule
