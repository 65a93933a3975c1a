// Packet decoder and register file
//
// The decoder takes one word per cycle from the receive FIFO into its input
// register. A header is checked and either refused with one ERROR word or
// carried out: a READ gives a REPLY, a START hands the test to the engine, and
// a WRITE waits until every earlier row has been used, so that rows always
// meet the configuration that was in force when they were sent. Each row word
// goes straight from the input register into its pair of buffer macros, and
// the static masks are written and read in the channels over the mask bus.
module scb_decoder #(
  parameter int CHANNELS = 14,
  parameter int COUNT_BITS = 29
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic                   rx_valid,
  input  logic [64:0]            rx_word,
  output logic                   rx_take,
  input  logic                   test_active,
  input  logic                   drained,
  input  logic [8:0]             last_row,
  input  logic [15:0]            pattern_count,
  input  logic [15:0]            patterns_done,
  output logic                   start,
  output logic [8:0]             start_last_row,
  output logic [15:0]            start_pattern_count,
  input  logic                   buffer_full,
  input  logic [9:0]             occupancy,
  output logic                   row_write,
  output logic [1:0]             row_word_index,
  output logic [63:0]            row_data,
  input  logic [COUNT_BITS-1:0]  fail_count,
  input  logic                   record_counted,
  output logic                   reply_valid,
  output logic [63:0]            reply_word,
  input  logic                   reply_taken,
  output logic                   stream_mode,
  output logic                   mask_write,
  output logic [3:0]             mask_channel,
  output logic                   mask_high,
  output logic [31:0]            mask_data,
  output logic                   mask_reading,
  input  logic [31:0]            mask_read_word,
  output logic                   busy
);
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_START = 4'h3;
  localparam logic [3:0] OP_ROWS = 4'h4;

  localparam logic [3:0] BAD_OPCODE = 4'd1;
  localparam logic [3:0] BAD_ADDRESS = 4'd2;
  localparam logic [3:0] BAD_LENGTH = 4'd3;
  localparam logic [3:0] TEST_ACTIVE = 4'd4;
  localparam logic [3:0] NO_TEST = 4'd5;
  localparam logic [3:0] MID_PATTERN = 4'd6;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_FAIL_COUNT = 8'h03;
  localparam logic [7:0] ADDR_PATTERNS_DONE = 8'h04;
  localparam logic [7:0] ADDR_OCCUPANCY = 8'h05;
  localparam logic [3:0] MASK_LO_PAGE = 4'h1;
  localparam logic [3:0] MASK_HI_PAGE = 4'h2;

  // ID bits 15:12 give the metal revision: 0 on release 1.4, 1 on release 1.5
  localparam logic [3:0] METAL_REVISION = 4'd1;
  localparam logic [31:0] ID_VALUE = {16'h5cb0, METAL_REVISION, 4'h1, 8'(CHANNELS)};
  localparam int MIN_LENGTH = 17;
  localparam int MAX_LENGTH = 512;
  localparam int LENGTH_BITS = 10;

  // input word register
  logic        word_valid;
  logic [64:0] word;
  logic        word_done;

  assign rx_take = rx_valid && (!word_valid || word_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else if (clear)
      word_valid <= 1'b0;
    else if (rx_take)
      word_valid <= 1'b1;
    else if (word_done)
      word_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rx_take)
      word <= rx_word;
  end

  // header fields
  logic        header;
  logic [3:0]  opcode;
  logic [7:0]  address;
  logic [31:0] data;
  logic [9:0]  length;
  logic [15:0] count;
  logic [9:0]  row_count;

  assign header = word[64];
  assign opcode = word[63:60];
  assign address = word[47:40];
  assign data = word[31:0];
  assign length = word[41:32];
  assign count = word[15:0];
  assign row_count = word[9:0];

  // registers
  logic        link_abort;
  logic        core_reset;
  logic        error_seen;
  logic        fail_seen;
  logic        mask_lo_address;
  logic        mask_hi_address;
  logic        mask_address;
  logic        address_valid;
  logic [31:0] mask_value;
  logic [31:0] read_value;

  assign mask_lo_address = address[7:4] == MASK_LO_PAGE && address[3:0] < 4'(CHANNELS);
  assign mask_hi_address = address[7:4] == MASK_HI_PAGE && address[3:0] < 4'(CHANNELS);
  assign mask_address = mask_lo_address || mask_hi_address;
  assign address_valid = address <= ADDR_OCCUPANCY || mask_address;

  always_comb begin
    case (address)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CONTROL:       read_value = {31'd0, stream_mode};
      ADDR_STATUS:        read_value = {27'd0, fail_seen, error_seen, core_reset, link_abort, test_active};
      ADDR_FAIL_COUNT:    read_value = 32'(fail_count);
      ADDR_PATTERNS_DONE: read_value = {16'd0, patterns_done};
      ADDR_OCCUPANCY:     read_value = {22'd0, occupancy};
      default:            read_value = mask_value;
    endcase
  end

  // test progress on the receive side
  logic [15:0] rows_high;
  logic [9:0]  rows_low;
  logic        rows_borrow;
  logic [8:0]  row_in_pattern;
  logic [3:0]  size_step;
  logic        sizing;

  assign sizing = size_step != 4'd0;

  // header checks
  logic       length_valid;
  logic       rows_fit;
  logic [3:0] error_code;
  logic       error;

  assign length_valid = length >= LENGTH_BITS'(MIN_LENGTH) && length <= LENGTH_BITS'(MAX_LENGTH);
  assign rows_fit = rows_high != 16'd0 || row_count <= rows_low;

  always_comb begin
    error_code = 4'd0;
    case (opcode)
      OP_WRITE:
        if (!address_valid)
          error_code = BAD_ADDRESS;
        else if (test_active && row_in_pattern != 9'd0)
          error_code = MID_PATTERN;
      OP_READ:
        if (!address_valid)
          error_code = BAD_ADDRESS;
      OP_START:
        if (test_active)
          error_code = TEST_ACTIVE;
        else if (!length_valid || count == 16'd0)
          error_code = BAD_LENGTH;
      OP_ROWS:
        if (!test_active || row_count == 10'd0 || !rows_fit)
          error_code = NO_TEST;
      default:
        error_code = BAD_OPCODE;
    endcase
  end

  assign error = error_code != 4'd0;

  // word acceptance
  logic       notice_pending;
  logic       rows_open;
  logic [1:0] word_index;
  logic       mask_read;
  logic [2:0] mask_read_step;
  logic       mask_read_ready;
  logic       header_ready;
  logic       header_take;
  logic       start_request;
  logic       payload_take;
  logic       row_done;
  logic       config_write;
  logic       reply_load;
  logic       notice_load;

  // A mask READ takes four cycles before its reply. The first loads the mask
  // select, the channels register their words in the second and each edge
  // registers the OR of its channels in the third, and the fourth captures
  // the OR of the edges.
  assign mask_read = opcode == OP_READ && mask_address;
  assign mask_read_ready = mask_read_step == 3'd4;
  assign mask_reading = mask_read_step != 3'd0;

  // A header waits for the reply slot, so replies keep link order, and for
  // the rows count to settle after a row. An accepted WRITE also waits until
  // the engine has drained. An accepted START stays in the input register for
  // one more cycle, in which every unit loads the test from it, so that the
  // start pulse leaves a register.
  assign header_ready = word_valid && header && !reply_valid && !notice_pending && !rows_borrow && !sizing && !start;
  assign header_take = header_ready && (error || (opcode != OP_WRITE || drained) && opcode != OP_START && (!mask_read || mask_read_ready));
  assign start_request = header_ready && !error && opcode == OP_START;
  assign payload_take = word_valid && !header && (!rows_open || !buffer_full);
  assign word_done = header_take || payload_take || start;

  // Row words go to the buffer as they are taken. A full buffer holds them
  // back, because its next slot is still the oldest unread row.
  assign row_write = payload_take && rows_open;
  assign row_word_index = word_index;
  assign row_data = word[63:0];
  assign row_done = row_write && word_index == 2'd3;
  assign config_write = header_take && !error && opcode == OP_WRITE;
  assign start_last_row = 9'(length - 10'd1);
  assign start_pattern_count = count;
  assign reply_load = header_take && (error || opcode == OP_READ);
  assign notice_load = notice_pending && !reply_valid && !clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_open <= 1'b0;
      word_index <= '0;
      row_in_pattern <= '0;
    end else if (clear) begin
      rows_open <= 1'b0;
      word_index <= '0;
      row_in_pattern <= '0;
    end else begin
      if (header_take)
        rows_open <= !error && opcode == OP_ROWS;
      if (row_write)
        word_index <= word_index + 2'd1;
      if (row_done)
        row_in_pattern <= row_in_pattern == last_row ? 9'd0 : row_in_pattern + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start <= 1'b0;
    else
      start <= start_request && !clear;
  end

  // Rows still expected, rows_high * 1024 + rows_low. After START they are
  // formed as P * L by shift and add over the ten bits of L, which pass
  // through rows_low. Headers wait until that is done. A row that empties
  // rows_low borrows from rows_high one cycle later, and headers wait for
  // the borrow too.
  logic [16:0] size_sum;

  assign size_sum = {1'b0, rows_high} + (rows_low[0] ? {1'b0, pattern_count} : 17'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_step <= '0;
      rows_high <= '0;
      rows_low <= '0;
      rows_borrow <= 1'b0;
    end else if (start) begin
      size_step <= 4'(LENGTH_BITS);
      rows_high <= '0;
      rows_low <= length;
    end else if (sizing) begin
      size_step <= size_step - 4'd1;
      rows_high <= size_sum[16:1];
      rows_low <= {size_sum[0], rows_low[LENGTH_BITS-1:1]};
    end else begin
      if (row_done)
        rows_low <= rows_low - 10'd1;
      rows_borrow <= row_done && rows_low == 10'd0;
      if (rows_borrow)
        rows_high <= rows_high - 16'd1;
    end
  end

  // replies
  logic        reply_error;
  logic        reply_notice;
  logic [3:0]  reply_code;
  logic [3:0]  reply_opcode;
  logic [7:0]  reply_address;
  logic [31:0] reply_value;
  logic        addressed;

  assign addressed = opcode == OP_WRITE || opcode == OP_READ;
  assign reply_error = reply_code != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
      reply_notice <= 1'b0;
      reply_code <= '0;
      reply_opcode <= '0;
      reply_address <= '0;
      reply_value <= '0;
    end else if (clear) begin
      reply_valid <= 1'b0;
    end else if (notice_load) begin
      reply_valid <= 1'b1;
      reply_notice <= 1'b1;
      reply_code <= '0;
      reply_opcode <= '0;
      reply_address <= '0;
      reply_value <= '0;
    end else if (reply_load) begin
      reply_valid <= 1'b1;
      reply_notice <= 1'b0;
      reply_code <= error_code;
      reply_opcode <= error ? opcode : 4'd0;
      reply_address <= addressed ? address : 8'd0;
      reply_value <= error ? 32'd0 : read_value;
    end else if (reply_taken) begin
      reply_valid <= 1'b0;
    end
  end

  assign reply_word = {1'b1, reply_notice, 1'b0, reply_error, reply_code, reply_opcode, 4'd0, reply_address, 8'd0, reply_value};

  // NOTICE after every handshake, ahead of any other reply. The link side
  // sets its causes as it leaves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      notice_pending <= 1'b0;
    else if (clear)
      notice_pending <= 1'b1;
    else if (notice_load)
      notice_pending <= 1'b0;
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_abort <= 1'b0;
      core_reset <= 1'b1;
      error_seen <= 1'b0;
      fail_seen <= 1'b0;
    end else begin
      if (clear && test_active)
        link_abort <= 1'b1;
      else if (config_write && address == ADDR_STATUS && data[1])
        link_abort <= 1'b0;
      if (config_write && address == ADDR_STATUS && data[2])
        core_reset <= 1'b0;
      if (header_take && error)
        error_seen <= 1'b1;
      else if (config_write && address == ADDR_STATUS && data[3])
        error_seen <= 1'b0;
      // a record counted in the cycle of a clear wins over it
      if (record_counted)
        fail_seen <= 1'b1;
      else if (config_write && address == ADDR_STATUS && data[4])
        fail_seen <= 1'b0;
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stream_mode <= 1'b0;
    else if (config_write && address == ADDR_CONTROL)
      stream_mode <= data[0];
  end

  // Mask bus. Writes and reads share the select. A write lands in its
  // channel at the earliest edge where a following READ can load the select,
  // so the channel registers the new word one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mask_write <= 1'b0;
    else
      mask_write <= config_write && mask_address;
  end

  always_ff @(posedge clk) begin
    if (config_write && mask_address)
      mask_data <= data;
    if (config_write && mask_address || header_ready && mask_read && mask_read_step == 3'd0) begin
      mask_channel <= address[3:0];
      mask_high <= mask_hi_address;
    end
    if (mask_read_step == 3'd3)
      mask_value <= mask_read_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mask_read_step <= '0;
    else if (clear || header_take)
      mask_read_step <= '0;
    else if (header_ready && mask_read && !mask_read_ready)
      mask_read_step <= mask_read_step + 3'd1;
  end

  assign busy = word_valid || word_index != 2'd0 || rows_borrow || reply_valid || notice_pending || sizing || mask_write;
endmodule
