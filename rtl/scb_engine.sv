// Shift scheduler of the bridge
//
// Every core clock the engine issues one pattern row, one capture slot or
// nothing. Pattern boundaries come from counting rows against the length of
// the test, never from a row bit. Each shift takes a credit at issue and gets
// it back when the fail logger has taken its result, so a shift reaching the
// staging queue always finds a free entry.
module scb_engine #(
  parameter int STAGING_DEPTH = 10,
  parameter int STREAM_SPACING = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        open,
  input  logic        start,
  input  logic [8:0]  start_last_row,
  input  logic [15:0] start_pattern_count,
  input  logic        stream_mode,
  input  logic [9:0]  occupancy,
  input  logic [3:0]  queued,
  input  logic        credit_return,
  input  logic        done_sent,
  output logic        issue,
  output logic        issue_valid,
  output logic        issue_first,
  output logic        issue_capture,
  output logic        test_active,
  output logic [8:0]  last_row,
  output logic [15:0] pattern_count,
  output logic [15:0] patterns_done,
  output logic        finished,
  output logic        quiet,
  output logic        drained,
  output logic        busy
);
  localparam int CREDIT_DELAY = 1;
  localparam int SPACING_BITS = $clog2(STREAM_SPACING);

  // test state
  logic                    stream;
  logic [8:0]              row_index;
  logic                    capture_pending;
  logic [3:0]              in_flight;
  logic [SPACING_BITS-1:0] spacing;

  // issue decision
  logic all_issued;
  logic rows_ready;
  logic credit_ok;
  logic shift_wanted;
  logic capture_issue;

  assign all_issued = patterns_done == pattern_count;

  // A buffer-mode pattern starts only when all of its rows are in, and then
  // runs to its end without checking again. The R0 read of the row before is
  // always already released here, because a capture slot or the spacing of
  // stream mode separates it from this decision.
  assign rows_ready = stream ? occupancy != 10'd0 : (row_index != 9'd0 || occupancy > {1'b0, last_row});

  // in_flight + queued + C < D
  assign credit_ok = 5'(in_flight) + 5'(queued) < 5'(STAGING_DEPTH - CREDIT_DELAY);

  assign shift_wanted = test_active && open && !capture_pending && !all_issued && rows_ready && spacing == '0;
  assign issue = shift_wanted && credit_ok;
  assign capture_issue = test_active && open && capture_pending;

  // R0 tokens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_capture <= 1'b0;
    end else begin
      issue_valid <= issue;
      issue_first <= issue && row_index == 9'd0;
      issue_capture <= capture_issue;
    end
  end

  // test set-up and progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_active <= 1'b0;
      stream <= 1'b0;
      last_row <= '0;
      pattern_count <= '0;
      patterns_done <= '0;
      row_index <= '0;
      capture_pending <= 1'b0;
    end else if (clear) begin
      test_active <= 1'b0;
      patterns_done <= '0;
      row_index <= '0;
      capture_pending <= 1'b0;
    end else if (start) begin
      test_active <= 1'b1;
      stream <= stream_mode;
      last_row <= start_last_row;
      pattern_count <= start_pattern_count;
      patterns_done <= '0;
    end else begin
      if (done_sent)
        test_active <= 1'b0;
      if (issue) begin
        row_index <= row_index == last_row ? 9'd0 : row_index + 9'd1;
        capture_pending <= row_index == last_row;
      end
      if (capture_issue) begin
        capture_pending <= 1'b0;
        patterns_done <= patterns_done + 16'd1;
      end
    end
  end

  // credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_flight <= '0;
    else if (!open)
      in_flight <= '0;
    else
      in_flight <= in_flight + 4'(issue) - 4'(credit_return);
  end

  // stream-mode spacing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      spacing <= '0;
    else if (issue && stream)
      spacing <= SPACING_BITS'(STREAM_SPACING - 1);
    else if (spacing != '0)
      spacing <= spacing - 1'b1;
  end

  // status
  assign finished = test_active && all_issued && in_flight == 4'd0;
  assign quiet = in_flight == 4'd0;
  assign drained = in_flight == 4'd0 && occupancy == 10'd0;
  assign busy = in_flight != 4'd0 || capture_pending || issue_capture || (test_active && occupancy != 10'd0);

  // checks
  logic in_reset;

  assign in_reset = ~rst_n;

  a_credit_wait_needs_fail: assert property (@(posedge clk) disable iff (in_reset)
    shift_wanted && !credit_ok |-> queued != 4'd0);
endmodule
