// Fail logger: staging queue, fail buffer and the credit return
//
// Every shift result leaving the channels returns its credit one cycle later,
// and a failing shift is also put into the ten-entry staging queue. The head
// of the queue is unpacked into one record per failing channel, lowest channel
// first, and each record is written as two entries of the fail buffer. Records
// are read back in order into a link word, and the DONE word follows the last
// record of a test.
module scb_fail_logger #(
  parameter int CHANNELS = 14,
  parameter int STAGING_DEPTH = 10,
  parameter int COUNT_BITS = 29
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  open,
  input  logic                  dft_mode,
  input  logic [CHANNELS-1:0]   compare_fail,
  input  logic [8*CHANNELS-1:0] mismatch,
  input  logic [CHANNELS-1:0]   mismatch_valid,
  input  logic                  start,
  input  logic [8:0]            last_row,
  input  logic                  test_finished,
  input  logic [15:0]           patterns_done,
  output logic [3:0]            queued,
  output logic                  credit_return,
  output logic                  done_sent,
  output logic [COUNT_BITS-1:0] fail_count,
  output logic                  record_counted,
  output logic                  word_valid,
  output logic [63:0]           word,
  input  logic                  word_taken,
  output logic                  busy
);
  localparam int STAGE_BITS = $clog2(STAGING_DEPTH);
  localparam int RECORD_BITS = 7;
  localparam logic [3:0] FAIL_TYPE = 4'ha;
  localparam logic [3:0] DONE_TYPE = 4'hb;

  // C1 fail flag and the results of each shift
  logic        fail_flag;
  logic        result_valid;
  logic [15:0] result_pattern;
  logic [8:0]  result_shift;
  logic        push;

  assign result_valid = |mismatch_valid;
  assign push = result_valid && fail_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_flag <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      fail_flag <= open && |compare_fail;
      credit_return <= open && result_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pattern <= '0;
      result_shift <= '0;
    end else if (start) begin
      result_pattern <= '0;
      result_shift <= '0;
    end else if (result_valid) begin
      if (result_shift == last_row) begin
        result_shift <= '0;
        result_pattern <= result_pattern + 16'd1;
      end else begin
        result_shift <= result_shift + 9'd1;
      end
    end
  end

  // staging queue
  logic [15:0]           stage_pattern [STAGING_DEPTH];
  logic [8:0]            stage_shift [STAGING_DEPTH];
  logic [8*CHANNELS-1:0] stage_mismatch [STAGING_DEPTH];
  logic [STAGE_BITS-1:0] stage_head;
  logic [STAGE_BITS-1:0] stage_tail;
  logic                  pop;

  for (genvar e = 0; e < STAGING_DEPTH; e++) begin : g_stage
    always_ff @(posedge clk) begin
      if (push && stage_tail == STAGE_BITS'(e)) begin
        stage_pattern[e] <= result_pattern;
        stage_shift[e] <= result_shift;
        stage_mismatch[e] <= mismatch;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_head <= '0;
      stage_tail <= '0;
      queued <= '0;
    end else if (clear) begin
      stage_head <= '0;
      stage_tail <= '0;
      queued <= '0;
    end else begin
      if (push)
        stage_tail <= stage_tail == STAGE_BITS'(STAGING_DEPTH - 1) ? '0 : stage_tail + 1'b1;
      if (pop)
        stage_head <= stage_head == STAGE_BITS'(STAGING_DEPTH - 1) ? '0 : stage_head + 1'b1;
      queued <= queued + 4'(push) - 4'(pop);
    end
  end

  // head entry
  logic [15:0]           head_pattern;
  logic [8:0]            head_shift;
  logic [8*CHANNELS-1:0] head_mismatch;
  logic [CHANNELS-1:0]   head_fail;

  always_comb begin
    head_pattern = '0;
    head_shift = '0;
    head_mismatch = '0;
    for (int e = 0; e < STAGING_DEPTH; e++) begin
      if (stage_head == STAGE_BITS'(e)) begin
        head_pattern = stage_pattern[e];
        head_shift = stage_shift[e];
        head_mismatch = stage_mismatch[e];
      end
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_head_fail
    assign head_fail[c] = |head_mismatch[8*c +: 8];
  end

  // Work register: the failing shift being unpacked, with the channels that
  // still need a record. It keeps the queue multiplexer out of the channel
  // search.
  logic [15:0]           work_pattern;
  logic [8:0]            work_shift;
  logic [8*CHANNELS-1:0] work_mismatch;
  logic [CHANNELS-1:0]   work_pending;
  logic [CHANNELS-1:0]   select;
  logic [CHANNELS-1:0]   lower_pending;
  logic [3:0]            select_channel;
  logic [7:0]            select_mismatch;
  logic                  work_last;

  assign lower_pending[0] = 1'b0;

  for (genvar c = 1; c < CHANNELS; c++) begin : g_lower
    assign lower_pending[c] = |work_pending[c-1:0];
  end

  assign select = work_pending & ~lower_pending;
  assign work_last = (work_pending & ~select) == '0;

  always_comb begin
    select_channel = '0;
    select_mismatch = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (select[c]) begin
        select_channel = select_channel | 4'(c);
        select_mismatch = select_mismatch | work_mismatch[8*c +: 8];
      end
    end
  end

  // record register, written as two entries
  logic                   record_valid;
  logic                   record_phase;
  logic [15:0]            record_pattern;
  logic [8:0]             record_shift;
  logic [3:0]             record_channel;
  logic [7:0]             record_mismatch;
  logic                   take;
  logic                   write_enable;
  logic [31:0]            write_data;
  logic [RECORD_BITS-1:0] write_record;
  logic [RECORD_BITS:0]   stored;
  logic                   space;

  // The second entry of a record is always written, so a record in that
  // phase leaves the register in this cycle.
  assign take = work_pending != '0 && (!record_valid || record_phase);
  assign pop = queued != 4'd0 && (work_pending == '0 || (take && work_last));
  assign space = !stored[RECORD_BITS];
  assign write_enable = record_valid && (record_phase || space);
  assign write_data = record_phase ? {FAIL_TYPE, record_pattern, record_shift, record_channel[3:1]}
                                   : {record_channel[0], record_mismatch, 23'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      work_pending <= '0;
    else if (clear)
      work_pending <= '0;
    else if (pop)
      work_pending <= head_fail;
    else if (take)
      work_pending <= work_pending & ~select;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      work_pattern <= head_pattern;
      work_shift <= head_shift;
      work_mismatch <= head_mismatch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_phase <= 1'b0;
    end else if (clear) begin
      record_valid <= 1'b0;
      record_phase <= 1'b0;
    end else begin
      if (take)
        record_valid <= 1'b1;
      else if (record_phase)
        record_valid <= 1'b0;
      if (write_enable)
        record_phase <= !record_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      record_pattern <= work_pattern;
      record_shift <= work_shift;
      record_channel <= select_channel;
      record_mismatch <= select_mismatch;
    end
  end

  // fail buffer pointers
  logic                   read_lo;
  logic                   read_hi;
  logic                   latched_hi;
  logic [RECORD_BITS-1:0] read_record;
  logic                   read_start;
  logic                   read_busy;
  logic                   record_written;
  logic                   record_released;
  logic                   fail_valid;

  assign record_written = write_enable && record_phase;
  // the event that the fail count counts, for STATUS.fail_seen (a START is
  // never accepted while a record is being written)
  assign record_counted = record_written && !clear;
  assign record_released = read_hi;
  assign read_busy = read_lo || read_hi || latched_hi;
  assign read_start = stored != '0 && !read_busy && !fail_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_record <= '0;
      read_record <= '0;
      stored <= '0;
    end else if (clear) begin
      write_record <= '0;
      read_record <= '0;
      stored <= '0;
    end else begin
      if (record_written)
        write_record <= write_record + 1'b1;
      if (record_released)
        read_record <= read_record + 1'b1;
      stored <= stored + (RECORD_BITS + 1)'(record_written) - (RECORD_BITS + 1)'(record_released);
    end
  end

  // The fail count steps in bytes, each carry taken from flags registered a
  // cycle earlier, to keep a 29-bit carry chain out of one cycle. Records are
  // completed two cycles apart at the closest, so the flags are up to date
  // whenever they are used.
  logic low_full;
  logic middle_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_count <= '0;
      low_full <= 1'b0;
      middle_full <= 1'b0;
    end else begin
      if (clear || start) begin
        fail_count <= '0;
      end else if (record_written) begin
        fail_count[7:0] <= fail_count[7:0] + 8'd1;
        if (low_full)
          fail_count[15:8] <= fail_count[15:8] + 8'd1;
        if (low_full && middle_full)
          fail_count[COUNT_BITS-1:16] <= fail_count[COUNT_BITS-1:16] + 1'b1;
      end
      low_full <= fail_count[7:0] == 8'hff;
      middle_full <= fail_count[15:8] == 8'hff;
    end
  end

  // Both entries of a record are read in two cycles. The record is released
  // at the edge where the macro latches the second address, so a new record
  // can never be written into an entry that is being read. Read data follows
  // one cycle behind its address, so the low entry arrives while read_hi is
  // set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_lo <= 1'b0;
      read_hi <= 1'b0;
      latched_hi <= 1'b0;
    end else if (clear) begin
      read_lo <= 1'b0;
      read_hi <= 1'b0;
      latched_hi <= 1'b0;
    end else begin
      read_lo <= read_start;
      read_hi <= read_lo;
      latched_hi <= read_hi;
    end
  end

  logic [31:0] read_data;

  scb_sram_256x32 u_fail_buffer (
    .clk         (clk),
    .dft_mode    (dft_mode),
    .write_enable(write_enable),
    .write_addr  ({write_record, record_phase}),
    .write_data  (write_data),
    .read_enable (read_lo || read_hi),
    .read_addr   ({read_record, read_hi}),
    .read_data   (read_data)
  );

  // outgoing FAIL word
  logic [63:0] fail_word;
  logic        done_ready;

  always_ff @(posedge clk) begin
    if (read_hi)
      fail_word[31:0] <= read_data;
    if (latched_hi)
      fail_word[63:32] <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fail_valid <= 1'b0;
    else if (clear)
      fail_valid <= 1'b0;
    else if (latched_hi)
      fail_valid <= 1'b1;
    else if (word_taken)
      fail_valid <= 1'b0;
  end

  // DONE waits until every record of the test has left for the link
  assign done_ready = test_finished && queued == 4'd0 && work_pending == '0 && !record_valid && stored == '0 && !read_busy && !fail_valid;
  assign word_valid = fail_valid || done_ready;
  assign word = fail_valid ? fail_word : {DONE_TYPE, 12'd0, patterns_done, 32'(fail_count)};
  assign done_sent = word_taken && !fail_valid;

  assign busy = queued != 4'd0 || work_pending != '0 || record_valid || stored != '0 || read_busy || fail_valid || test_finished;

  // checks
  logic in_reset;

  assign in_reset = ~rst_n;

  a_compare_to_flag: assert property (@(posedge clk) disable iff (in_reset)
    open && |compare_fail |=> fail_flag);

  a_records_apart: assert property (@(posedge clk) disable iff (in_reset)
    record_written |=> !record_written);

  a_staging_room: assert property (@(posedge clk) disable iff (in_reset)
    push |-> queued < 4'(STAGING_DEPTH) || pop);

  // STATUS.fail_seen counts on this: the fail count's START clear never
  // meets a record
  a_start_no_record: assert property (@(posedge clk) disable iff (in_reset)
    start |-> !record_written);
endmodule
