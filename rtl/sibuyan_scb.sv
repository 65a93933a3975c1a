// Sibuyan-SCB top level
//
// Link words cross into the core domain through the receive FIFO and are
// decoded into configuration and pattern rows. The engine reads one row per
// shift out of the pattern buffer toward the fourteen channels, and fail
// records and replies return through the transmit FIFO. The core datapath runs
// behind one root clock gate, while the reset synchronizers, the FIFO pointers
// and the flush handshake stay on the free-running clocks.
module sibuyan_scb #(
  parameter int CHANNELS = 14
) (
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        link_in_valid,
  input  logic [63:0] link_in_data,
  output logic        link_in_ready,
  output logic        link_out_valid,
  output logic [63:0] link_out_data,
  input  logic        link_out_ready,
  input  logic        dft_mode,
  input  logic        dft_se,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] dft_si,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] dft_so,
  output logic [63:0] ch0_si,
  input  logic [63:0] ch0_so,
  output logic        ch0_se,
  output logic        ch0_ce,
  output logic [63:0] ch1_si,
  input  logic [63:0] ch1_so,
  output logic        ch1_se,
  output logic        ch1_ce,
  output logic [63:0] ch2_si,
  input  logic [63:0] ch2_so,
  output logic        ch2_se,
  output logic        ch2_ce,
  output logic [63:0] ch3_si,
  input  logic [63:0] ch3_so,
  output logic        ch3_se,
  output logic        ch3_ce,
  output logic [63:0] ch4_si,
  input  logic [63:0] ch4_so,
  output logic        ch4_se,
  output logic        ch4_ce,
  output logic [63:0] ch5_si,
  input  logic [63:0] ch5_so,
  output logic        ch5_se,
  output logic        ch5_ce,
  output logic [63:0] ch6_si,
  input  logic [63:0] ch6_so,
  output logic        ch6_se,
  output logic        ch6_ce,
  output logic [63:0] ch7_si,
  input  logic [63:0] ch7_so,
  output logic        ch7_se,
  output logic        ch7_ce,
  output logic [63:0] ch8_si,
  input  logic [63:0] ch8_so,
  output logic        ch8_se,
  output logic        ch8_ce,
  output logic [63:0] ch9_si,
  input  logic [63:0] ch9_so,
  output logic        ch9_se,
  output logic        ch9_ce,
  output logic [63:0] ch10_si,
  input  logic [63:0] ch10_so,
  output logic        ch10_se,
  output logic        ch10_ce,
  output logic [63:0] ch11_si,
  input  logic [63:0] ch11_so,
  output logic        ch11_se,
  output logic        ch11_ce,
  output logic [63:0] ch12_si,
  input  logic [63:0] ch12_so,
  output logic        ch12_se,
  output logic        ch12_ce,
  output logic [63:0] ch13_si,
  input  logic [63:0] ch13_so,
  output logic        ch13_se,
  output logic        ch13_ce
);
  localparam int PORT_GROUPS = 14;
  localparam int STAGING_DEPTH = 10;
  localparam int COUNT_BITS = $clog2(65535 * 512 * CHANNELS + 1);

  // The channel ports are spelled out one group at a time, so the parameter
  // can only take the value that they were written for.
  if (CHANNELS != PORT_GROUPS) begin : g_channel_count
    $error("CHANNELS must equal the 14 channel port groups");
  end

  // scan chains are stitched in layout
  assign dft_so = '0;

  // resets
  logic core_rst_n;
  logic link_rst_n;

  /* verilator lint_off PINCONNECTEMPTY */
  scb_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .dft_mode   (dft_mode),
    .rst_n_sync (core_rst_n),
    .rst_n_stage()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic link_rst_stage_n;

  scb_reset_sync u_link_reset_sync (
    .clk        (clk_link),
    .rst_n      (rst_link_n),
    .dft_mode   (dft_mode),
    .rst_n_sync (link_rst_n),
    .rst_n_stage(link_rst_stage_n)
  );

  // The core reset marks its NOTICE cause on the link side, so that side has a
  // synchronizer of its own for it. The link ports close on a core reset only
  // through the flush handshake, at a clk_link edge, because the controller is
  // not reset with the core and must see every transfer as we do.
  logic link_core_rst_n;

  /* verilator lint_off PINCONNECTEMPTY */
  scb_reset_sync u_link_core_reset_sync (
    .clk        (clk_link),
    .rst_n      (rst_core_n),
    .dft_mode   (dft_mode),
    .rst_n_sync (link_core_rst_n),
    .rst_n_stage()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // A link reset closes the link ports at once, on the synchronizer's own
  // stage, which the pin clears in every mode. The test bypass would put the
  // reset pin straight onto the ports in shift mode.
  logic link_ports_open;

  assign link_ports_open = link_rst_stage_n;

  // flush handshake
  logic core_stop;
  logic core_clear;
  logic core_run;
  logic core_cleared;
  logic core_open;
  logic core_handshake;
  logic core_quiet;
  logic link_stop;
  logic link_clear;
  logic link_run;
  logic link_cleared;
  logic link_open;

  scb_flush_handshake u_core_handshake (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .quiet      (core_quiet),
    .other_stop (link_stop),
    .other_clear(link_clear),
    .stop       (core_stop),
    .clear      (core_clear),
    .run        (core_run),
    .cleared    (core_cleared),
    .open_next  (core_open),
    .active     (core_handshake)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  scb_flush_handshake u_link_handshake (
    .clk        (clk_link),
    .rst_n      (link_rst_n),
    .quiet      (1'b1),
    .other_stop (core_stop),
    .other_clear(core_clear),
    .stop       (link_stop),
    .clear      (link_clear),
    .run        (link_run),
    .cleared    (link_cleared),
    .open_next  (link_open),
    .active     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // root clock gate of the core datapath
  logic core_gclk;
  logic root_enable;
  logic unit_busy;
  logic engine_busy;
  logic logger_busy;
  logic decoder_busy;
  logic row_busy;
  logic rx_has_data;
  logic tx_has_data;
  logic [CHANNELS-1:0] channel_busy;

  assign unit_busy = engine_busy | logger_busy | decoder_busy | rx_has_data | tx_has_data | row_busy | (|channel_busy);
  assign root_enable = core_handshake | unit_busy;

  scb_clock_gate u_root_gate (
    .clk        (clk_core),
    .enable     (root_enable),
    .test_enable(dft_se),
    .gated_clk  (core_gclk)
  );

  // receive FIFO
  logic        rx_valid;
  logic [64:0] rx_word;
  logic        rx_take;

  scb_link_rx u_link_rx (
    .link_clk       (clk_link),
    .link_rst_n     (link_rst_n),
    .link_ports_open(link_ports_open),
    .link_open_next (link_open),
    .link_hold      (link_clear),
    .link_cleared   (link_cleared),
    .link_in_valid  (link_in_valid),
    .link_in_data   (link_in_data),
    .link_in_ready  (link_in_ready),
    .core_clk       (clk_core),
    .core_run       (core_run),
    .core_hold      (core_clear),
    .core_cleared   (core_cleared),
    .read_valid     (rx_valid),
    .read_word      (rx_word),
    .read_take      (rx_take),
    .has_data       (rx_has_data),
    .dft_se         (dft_se)
  );

  // decoder and registers
  logic                   test_active;
  logic                   drained;
  logic [8:0]             last_row;
  logic [15:0]            pattern_count;
  logic [15:0]            patterns_done;
  logic                   start;
  logic [8:0]             start_last_row;
  logic [15:0]            start_pattern_count;
  logic                   buffer_full;
  logic [9:0]             occupancy;
  logic                   row_write;
  logic [1:0]             row_word_index;
  logic [63:0]            row_data;
  logic [COUNT_BITS-1:0]  fail_count;
  logic                   record_counted;
  logic                   reply_valid;
  logic [63:0]            reply_word;
  logic                   reply_taken;
  logic                   stream_mode;
  logic                   mask_write;
  logic [3:0]             mask_channel;
  logic                   mask_high;
  logic [31:0]            mask_data;
  logic                   mask_reading;
  logic [31:0]            mask_read_word;

  scb_decoder #(
    .CHANNELS  (CHANNELS),
    .COUNT_BITS(COUNT_BITS)
  ) u_decoder (
    .clk                (core_gclk),
    .rst_n              (core_rst_n),
    .clear              (core_cleared),
    .rx_valid           (rx_valid),
    .rx_word            (rx_word),
    .rx_take            (rx_take),
    .test_active        (test_active),
    .drained            (drained),
    .last_row           (last_row),
    .pattern_count      (pattern_count),
    .patterns_done      (patterns_done),
    .start              (start),
    .start_last_row     (start_last_row),
    .start_pattern_count(start_pattern_count),
    .buffer_full        (buffer_full),
    .occupancy          (occupancy),
    .row_write          (row_write),
    .row_word_index     (row_word_index),
    .row_data           (row_data),
    .fail_count         (fail_count),
    .record_counted     (record_counted),
    .reply_valid        (reply_valid),
    .reply_word         (reply_word),
    .reply_taken        (reply_taken),
    .stream_mode        (stream_mode),
    .mask_write         (mask_write),
    .mask_channel       (mask_channel),
    .mask_high          (mask_high),
    .mask_data          (mask_data),
    .mask_reading       (mask_reading),
    .mask_read_word     (mask_read_word),
    .busy               (decoder_busy)
  );

  // pattern buffer
  logic         issue;
  logic         issue_valid;
  logic         issue_first;
  logic         issue_capture;
  logic [255:0] read_data;

  scb_pattern_buffer u_pattern_buffer (
    .clk        (core_gclk),
    .rst_n      (core_rst_n),
    .clear      (core_cleared),
    .dft_mode   (dft_mode),
    .write_valid(row_write),
    .write_word (row_word_index),
    .write_data (row_data),
    .full       (buffer_full),
    .issue      (issue),
    .issue_valid(issue_valid),
    .read_data  (read_data),
    .occupancy  (occupancy)
  );

  // engine
  logic [3:0] queued;
  logic       credit_return;
  logic       done_sent;
  logic       test_finished;

  scb_engine #(
    .STAGING_DEPTH(STAGING_DEPTH)
  ) u_engine (
    .clk                (core_gclk),
    .rst_n              (core_rst_n),
    .clear              (core_cleared),
    .open               (core_open),
    .start              (start),
    .start_last_row     (start_last_row),
    .start_pattern_count(start_pattern_count),
    .stream_mode        (stream_mode),
    .occupancy          (occupancy),
    .queued             (queued),
    .credit_return      (credit_return),
    .done_sent          (done_sent),
    .issue              (issue),
    .issue_valid        (issue_valid),
    .issue_first        (issue_first),
    .issue_capture      (issue_capture),
    .test_active        (test_active),
    .last_row           (last_row),
    .pattern_count      (pattern_count),
    .patterns_done      (patterns_done),
    .finished           (test_finished),
    .quiet              (core_quiet),
    .drained            (drained),
    .busy               (engine_busy)
  );

  // row distribution
  logic                   pipe_flush;
  logic [CHANNELS-1:0]    lane_valid;
  logic [CHANNELS-1:0]    lane_first;
  logic [CHANNELS-1:0]    lane_capture;
  logic [CHANNELS-1:0]    lane_compare;
  logic [18*CHANNELS-1:0] lane_field;

  // Tokens in flight are dropped as the core side leaves RUN, so the chain
  // enables fall at the same edge.
  assign pipe_flush = ~core_open;

  scb_row_dist #(
    .CHANNELS(CHANNELS)
  ) u_row_dist (
    .clk          (core_gclk),
    .rst_n        (core_rst_n),
    .dft_se       (dft_se),
    .clear        (pipe_flush),
    .issue_valid  (issue_valid),
    .issue_first  (issue_first),
    .issue_capture(issue_capture),
    .read_data    (read_data),
    .lane_valid   (lane_valid),
    .lane_first   (lane_first),
    .lane_capture (lane_capture),
    .lane_compare (lane_compare),
    .lane_field   (lane_field),
    .busy         (row_busy)
  );

  // channels
  logic [63:0]           scan_in [CHANNELS];
  logic [63:0]           scan_out [CHANNELS];
  logic [CHANNELS-1:0]   scan_enable;
  logic [CHANNELS-1:0]   clock_enable;
  logic [CHANNELS-1:0]   compare_fail;
  logic [8*CHANNELS-1:0] mismatch;
  logic [CHANNELS-1:0]   mismatch_valid;
  logic [31:0]           mask_word [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    scb_channel #(
      .INDEX(c)
    ) u_channel (
      .clk           (core_gclk),
      .rst_n         (core_rst_n),
      .dft_se        (dft_se),
      .clear         (pipe_flush),
      .lane_valid    (lane_valid[c]),
      .lane_first    (lane_first[c]),
      .lane_capture  (lane_capture[c]),
      .lane_compare  (lane_compare[c]),
      .lane_field    (lane_field[18*c +: 18]),
      .mask_write    (mask_write),
      .mask_channel  (mask_channel),
      .mask_high     (mask_high),
      .mask_data     (mask_data),
      .mask_reading  (mask_reading),
      .mask_word     (mask_word[c]),
      .scan_in       (scan_in[c]),
      .scan_enable   (scan_enable[c]),
      .clock_enable  (clock_enable[c]),
      .scan_out      (scan_out[c]),
      .compare_fail  (compare_fail[c]),
      .mismatch      (mismatch[8*c +: 8]),
      .mismatch_valid(mismatch_valid[c]),
      .busy          (channel_busy[c])
    );
  end

  // Mask read, the OR of each edge's channels registered at that edge, so
  // that only three words cross the die to the decoder. The edges take the
  // channels as the row distribution does.
  localparam int EDGES = 3;
  localparam int NORTH = (CHANNELS + 2) / 3;
  localparam int EAST = (CHANNELS - NORTH + 1) / 2;

  logic [31:0] edge_word [EDGES];

  for (genvar e = 0; e < EDGES; e++) begin : g_mask_edge
    localparam int FIRST = e == 0 ? 0 : (e == 1 ? NORTH : NORTH + EAST);
    localparam int LAST = e == 0 ? NORTH : (e == 1 ? NORTH + EAST : CHANNELS);

    logic        mask_edge_clk;
    logic [31:0] gathered;
    logic [31:0] mask_edge;

    scb_clock_gate u_mask_edge_gate (
      .clk        (core_gclk),
      .enable     (mask_reading),
      .test_enable(dft_se),
      .gated_clk  (mask_edge_clk)
    );

    always_comb begin
      gathered = '0;
      for (int c = FIRST; c < LAST; c++)
        gathered = gathered | mask_word[c];
    end

    always_ff @(posedge mask_edge_clk)
      mask_edge <= gathered;

    assign edge_word[e] = mask_edge;
  end

  assign mask_read_word = edge_word[0] | edge_word[1] | edge_word[2];

  // channel ports
  assign ch0_si = scan_in[0];
  assign ch0_se = scan_enable[0];
  assign ch0_ce = clock_enable[0];
  assign scan_out[0] = ch0_so;
  assign ch1_si = scan_in[1];
  assign ch1_se = scan_enable[1];
  assign ch1_ce = clock_enable[1];
  assign scan_out[1] = ch1_so;
  assign ch2_si = scan_in[2];
  assign ch2_se = scan_enable[2];
  assign ch2_ce = clock_enable[2];
  assign scan_out[2] = ch2_so;
  assign ch3_si = scan_in[3];
  assign ch3_se = scan_enable[3];
  assign ch3_ce = clock_enable[3];
  assign scan_out[3] = ch3_so;
  assign ch4_si = scan_in[4];
  assign ch4_se = scan_enable[4];
  assign ch4_ce = clock_enable[4];
  assign scan_out[4] = ch4_so;
  assign ch5_si = scan_in[5];
  assign ch5_se = scan_enable[5];
  assign ch5_ce = clock_enable[5];
  assign scan_out[5] = ch5_so;
  assign ch6_si = scan_in[6];
  assign ch6_se = scan_enable[6];
  assign ch6_ce = clock_enable[6];
  assign scan_out[6] = ch6_so;
  assign ch7_si = scan_in[7];
  assign ch7_se = scan_enable[7];
  assign ch7_ce = clock_enable[7];
  assign scan_out[7] = ch7_so;
  assign ch8_si = scan_in[8];
  assign ch8_se = scan_enable[8];
  assign ch8_ce = clock_enable[8];
  assign scan_out[8] = ch8_so;
  assign ch9_si = scan_in[9];
  assign ch9_se = scan_enable[9];
  assign ch9_ce = clock_enable[9];
  assign scan_out[9] = ch9_so;
  assign ch10_si = scan_in[10];
  assign ch10_se = scan_enable[10];
  assign ch10_ce = clock_enable[10];
  assign scan_out[10] = ch10_so;
  assign ch11_si = scan_in[11];
  assign ch11_se = scan_enable[11];
  assign ch11_ce = clock_enable[11];
  assign scan_out[11] = ch11_so;
  assign ch12_si = scan_in[12];
  assign ch12_se = scan_enable[12];
  assign ch12_ce = clock_enable[12];
  assign scan_out[12] = ch12_so;
  assign ch13_si = scan_in[13];
  assign ch13_se = scan_enable[13];
  assign ch13_ce = clock_enable[13];
  assign scan_out[13] = ch13_so;

  // fail logger
  logic        fail_word_valid;
  logic [63:0] fail_word;
  logic        fail_word_taken;

  scb_fail_logger #(
    .CHANNELS     (CHANNELS),
    .STAGING_DEPTH(STAGING_DEPTH),
    .COUNT_BITS   (COUNT_BITS)
  ) u_fail_logger (
    .clk           (core_gclk),
    .rst_n         (core_rst_n),
    .clear         (core_cleared),
    .open          (core_open),
    .dft_mode      (dft_mode),
    .compare_fail  (compare_fail),
    .mismatch      (mismatch),
    .mismatch_valid(mismatch_valid),
    .start         (start),
    .last_row      (last_row),
    .test_finished (test_finished),
    .patterns_done (patterns_done),
    .queued        (queued),
    .credit_return (credit_return),
    .done_sent     (done_sent),
    .fail_count    (fail_count),
    .record_counted(record_counted),
    .word_valid    (fail_word_valid),
    .word          (fail_word),
    .word_taken    (fail_word_taken),
    .busy          (logger_busy)
  );

  // transmit FIFO, replies ahead of fail records
  logic        tx_ready;
  logic        tx_valid;
  logic [63:0] tx_word;

  assign tx_valid = reply_valid | fail_word_valid;
  assign tx_word = reply_valid ? reply_word : fail_word;
  assign reply_taken = reply_valid & tx_ready;
  assign fail_word_taken = fail_word_valid & ~reply_valid & tx_ready;

  scb_link_tx u_link_tx (
    .core_clk       (clk_core),
    .entry_clk      (core_gclk),
    .core_run       (core_run),
    .core_hold      (core_clear),
    .core_cleared   (core_cleared),
    .write_valid    (tx_valid),
    .write_word     (tx_word),
    .write_ready    (tx_ready),
    .has_data       (tx_has_data),
    .link_clk       (clk_link),
    .link_rst_n     (link_rst_n),
    .link_core_rst_n(link_core_rst_n),
    .link_ports_open(link_ports_open),
    .link_run       (link_run),
    .link_open_next (link_open),
    .link_hold      (link_clear),
    .link_cleared   (link_cleared),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .link_out_ready (link_out_ready),
    .dft_se         (dft_se)
  );

  // latency checks
  logic in_reset;

  assign in_reset = ~core_rst_n;

  // A read at R0 reaches chN_se four clocks later unless a flush came between.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_latency
    a_read_to_scan_in: assert property (@(posedge clk_core) disable iff (in_reset)
      $past(issue_valid, 4) && !$past(pipe_flush, 1) && !$past(pipe_flush, 2) && !$past(pipe_flush, 3) && !$past(pipe_flush, 4)
      |-> scan_enable[c]);
  end

  a_root_gate_open: assert property (@(posedge clk_core) disable iff (in_reset)
    unit_busy |-> root_enable);
endmodule
