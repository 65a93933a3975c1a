// Scan channel: one core group's decompressor, compactor and compare
//
// Each shift row steps the ring generator, and the phase shifter turns the
// new ring state into the 64 scan-in bits, which leave through the R4 port
// register together with chN_se and chN_ce. The mask code, expected bits and
// compare bit follow the shift for two more stages so that they meet the
// scan-out bits in the C0 register. From there the masked compactor output is
// compared in one cycle, and compare_fail leaves the channel without a
// register because the fail logger registers the OR of all channels at C1.
// The channel keeps its own static mask, written and read over the decoder's
// mask bus, which every channel shares and matches against INDEX. A read
// returns the selected word from a register, zero in every other channel.
module scb_channel
  import scb_tables_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    dft_se,
  input  logic                    clear,
  input  logic                    lane_valid,
  input  logic                    lane_first,
  input  logic                    lane_capture,
  input  logic                    lane_compare,
  input  logic [17:0]             lane_field,
  input  logic                    mask_write,
  input  logic [3:0]              mask_channel,
  input  logic                    mask_high,
  input  logic [31:0]             mask_data,
  input  logic                    mask_reading,
  output logic [31:0]             mask_word,
  output logic [CHAIN_COUNT-1:0]  scan_in,
  output logic                    scan_enable,
  output logic                    clock_enable,
  input  logic [CHAIN_COUNT-1:0]  scan_out,
  output logic                    compare_fail,
  output logic [COMPACT_BITS-1:0] mismatch,
  output logic                    mismatch_valid,
  output logic                    busy
);
  // field layout
  logic [INJECT_BITS-1:0]  lane_inject;
  logic [COMPACT_BITS-1:0] lane_expected;
  logic [5:0]              lane_mask_code;

  assign lane_inject = lane_field[3:0];
  assign lane_expected = lane_field[11:4];
  assign lane_mask_code = lane_field[17:12];

  // clock gates
  logic control_clk;
  logic shift_in_clk;
  logic shift_out_clk;
  logic shift_out_valid;
  logic compare_valid;

  assign busy = clock_enable | shift_out_valid | mismatch_valid;

  scb_clock_gate u_control_gate (
    .clk        (clk),
    .enable     (lane_valid | lane_capture | busy),
    .test_enable(dft_se),
    .gated_clk  (control_clk)
  );

  // A token dropped by the flush must not step the ring either, or chN_si
  // would change without a shift during the handshake.
  scb_clock_gate u_shift_in_gate (
    .clk        (clk),
    .enable     (lane_valid & ~clear),
    .test_enable(dft_se),
    .gated_clk  (shift_in_clk)
  );

  scb_clock_gate u_shift_out_gate (
    .clk        (clk),
    .enable     (scan_enable),
    .test_enable(dft_se),
    .gated_clk  (shift_out_clk)
  );

  // R4 ring and scan-in
  logic [RING_BITS-1:0]   ring_next;
  logic [CHAIN_COUNT-1:0] scan_in_next;

  scb_ring_generator u_ring (
    .clk       (shift_in_clk),
    .restart   (lane_first),
    .inject    (lane_inject),
    .next_state(ring_next)
  );

  scb_phase_shifter u_phase (
    .ring   (ring_next),
    .scan_in(scan_in_next)
  );

  always_ff @(posedge shift_in_clk or negedge rst_n) begin
    if (!rst_n)
      scan_in <= '0;
    else
      scan_in <= scan_in_next;
  end

  // R4 compare side of the shift
  logic [5:0]              shift_mask_code;
  logic [COMPACT_BITS-1:0] shift_expected;
  logic                    shift_compare;

  always_ff @(posedge shift_in_clk) begin
    shift_mask_code <= lane_mask_code;
    shift_expected <= lane_expected;
    shift_compare <= lane_compare;
  end

  // R4 port enables
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_enable <= 1'b0;
      clock_enable <= 1'b0;
    end else begin
      scan_enable <= lane_valid & ~clear;
      clock_enable <= (lane_valid | lane_capture) & ~clear;
    end
  end

  // Static mask, one clock gate per 32-bit register, so a write loads the
  // whole word without a hold multiplexer. The gates also open in reset, so
  // the masks are cleared at a clock edge even where a simulation starts with
  // the reset already low and sees no reset edge.
  logic                   mask_reset;
  logic                   mask_selected;
  logic                   mask_lo_clk;
  logic                   mask_hi_clk;
  logic [31:0]            mask_lo;
  logic [31:0]            mask_hi;
  logic [CHAIN_COUNT-1:0] static_mask;

  assign mask_reset = ~rst_n;
  assign mask_selected = mask_channel == 4'(INDEX);

  scb_clock_gate u_mask_lo_gate (
    .clk        (clk),
    .enable     (mask_reset || (mask_write && mask_selected && !mask_high)),
    .test_enable(dft_se),
    .gated_clk  (mask_lo_clk)
  );

  scb_clock_gate u_mask_hi_gate (
    .clk        (clk),
    .enable     (mask_reset || (mask_write && mask_selected && mask_high)),
    .test_enable(dft_se),
    .gated_clk  (mask_hi_clk)
  );

  always_ff @(posedge mask_lo_clk or negedge rst_n) begin
    if (!rst_n)
      mask_lo <= '0;
    else
      mask_lo <= mask_data;
  end

  always_ff @(posedge mask_hi_clk or negedge rst_n) begin
    if (!rst_n)
      mask_hi <= '0;
    else
      mask_hi <= mask_data;
  end

  assign static_mask = {mask_hi, mask_lo};

  // The read word leaves the channel from a register, so that synthesis
  // cannot merge the select into the decoder's read multiplexer and run all
  // 64 mask bits of every channel across the die. It is reloaded at every
  // cycle of a mask read and means nothing outside one.
  logic mask_read_clk;

  scb_clock_gate u_mask_read_gate (
    .clk        (clk),
    .enable     (mask_reading),
    .test_enable(dft_se),
    .gated_clk  (mask_read_clk)
  );

  always_ff @(posedge mask_read_clk)
    mask_word <= (mask_high ? mask_hi : mask_lo) & {32{mask_selected}};

  // C0 scan-out, mask and expected bits
  logic [CHAIN_COUNT-1:0]  shift_mask;
  logic [CHAIN_COUNT-1:0]  chain_mask;
  logic [CHAIN_COUNT-1:0]  captured;
  logic [COMPACT_BITS-1:0] expected;

  scb_mask_decompressor u_mask (
    .code       (shift_mask_code),
    .static_mask(static_mask),
    .mask       (shift_mask)
  );

  always_ff @(posedge shift_out_clk) begin
    captured <= scan_out;
    chain_mask <= shift_mask;
    expected <= shift_expected;
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_out_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      shift_out_valid <= scan_enable & ~clear;
      compare_valid <= scan_enable & shift_compare & ~clear;
    end
  end

  // C0 compare
  logic [COMPACT_BITS-1:0] compact;
  logic [COMPACT_BITS-1:0] difference;

  scb_compactor u_compactor (
    .scan_out(captured),
    .mask    (chain_mask),
    .compact (compact)
  );

  assign difference = compact ^ expected;
  assign compare_fail = compare_valid & (|difference);

  // C1 mismatch to the logger
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n)
      mismatch_valid <= 1'b0;
    else
      mismatch_valid <= shift_out_valid & ~clear;
  end

  // Loaded at every cycle the channel holds work, so it reads zero after
  // shifts that are not compared. It has no meaning without mismatch_valid.
  always_ff @(posedge control_clk)
    mismatch <= difference & {COMPACT_BITS{compare_valid}};

  // fixed latencies
  // The assertions take the reset through a wire, because the lint would
  // count a direct use in disable iff as a synchronous load of rst_n.
  logic in_reset;

  assign in_reset = ~rst_n;

  a_shift_one_cycle: assert property (@(posedge clk) disable iff (in_reset)
    scan_enable == $past(lane_valid && !clear));

  a_result_one_cycle: assert property (@(posedge clk) disable iff (in_reset)
    mismatch_valid == $past(shift_out_valid && !clear));

  a_compare_one_cycle: assert property (@(posedge clk) disable iff (in_reset)
    $past(shift_out_valid) |-> (|mismatch) == $past(compare_fail));
endmodule
