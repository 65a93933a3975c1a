// Reference model and scoreboard of the bridge testbench
package scb_tb_pkg;

  import scb_tables_pkg::*;

  localparam int CHANNELS = 14;
  localparam int CHAIN_LENGTH = 12;
  localparam logic [3:0] METAL_REVISION = 4'd1;
  localparam logic [31:0] ID_VALUE = {16'h5CB0, METAL_REVISION, 4'h1, 8'(CHANNELS)};

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_START = 4'h3;
  localparam logic [3:0] OP_ROWS = 4'h4;
  localparam logic [3:0] OP_REPLY = 4'h8;
  localparam logic [3:0] OP_ERROR = 4'h9;
  localparam logic [3:0] OP_FAIL = 4'hA;
  localparam logic [3:0] OP_DONE = 4'hB;
  localparam logic [3:0] OP_NOTICE = 4'hC;

  localparam int ERR_BAD_OPCODE = 1;
  localparam int ERR_BAD_ADDRESS = 2;
  localparam int ERR_BAD_LENGTH = 3;
  localparam int ERR_TEST_ACTIVE = 4;
  localparam int ERR_NO_TEST = 5;
  localparam int ERR_MID_PATTERN = 6;

  localparam int REG_ID = 8'h00;
  localparam int REG_CONTROL = 8'h01;
  localparam int REG_STATUS = 8'h02;
  localparam int REG_FAIL_COUNT = 8'h03;
  localparam int REG_PATTERNS_DONE = 8'h04;
  localparam int REG_OCCUPANCY = 8'h05;
  localparam int REG_MASK_LO = 8'h10;
  localparam int REG_MASK_HI = 8'h20;

  typedef logic [63:0][CHAIN_LENGTH-1:0] chain_set_t;

  // ---------------------------------------------------------------------
  // link words

  function automatic logic [63:0] write_word(int address, logic [31:0] data);
    return {OP_WRITE, 12'h0, 8'(address), 8'h0, data};
  endfunction

  function automatic logic [63:0] read_word(int address);
    return {OP_READ, 12'h0, 8'(address), 40'h0};
  endfunction

  function automatic logic [63:0] start_word(int length, int count);
    return {OP_START, 18'h0, 10'(length), 16'h0, 16'(count)};
  endfunction

  function automatic logic [63:0] rows_word(int rows);
    return {OP_ROWS, 50'h0, 10'(rows)};
  endfunction

  function automatic logic [63:0] reply_word(int address, logic [31:0] value);
    return {OP_REPLY, 12'h0, 8'(address), 8'h0, value};
  endfunction

  function automatic logic [63:0] error_word(int code, logic [3:0] opcode, int address);
    return {OP_ERROR, 4'(code), opcode, 4'h0, 8'(address), 40'h0};
  endfunction

  function automatic logic [63:0] fail_word(int pattern, int shift, int channel, logic [7:0] mismatch);
    return {OP_FAIL, 16'(pattern), 9'(shift), 4'(channel), mismatch, 23'h0};
  endfunction

  function automatic logic [63:0] done_word(int patterns, int records);
    return {OP_DONE, 12'h0, 16'(patterns), 32'(records)};
  endfunction

  function automatic logic [63:0] notice_word(logic [1:0] causes);
    return {OP_NOTICE, 58'h0, causes};
  endfunction

  // ---------------------------------------------------------------------
  // scoreboard queues

  typedef struct {
    bit          capture;
    logic [63:0] scan_in;
    logic [63:0] invert;
    int          test;
    int          pattern;
    int          row;
    int          length;
    int          wait_row;
    bit          stream;
    int          measure;
    int          force_one;
    int          records;
  } core_event_t;

  typedef struct {
    logic [63:0] word;
    bit          header;
    int          row;
  } link_word_t;

  typedef struct {
    logic [63:0] word;
    logic [63:0] care;
    logic [63:0] other;
    bit          either;
    int          window_id;
    int          window_epoch;
  } reply_t;

  // speed grade of the core period
  real         core_period_ns;
  int          grade_mhz;
  real         stream_limit;
  int          stream_min_rows;

  // core groups and link
  // Sixteen queues rather than CHANNELS: the simulator loses pushes into an
  // array of queues whose size is not a power of two.
  core_event_t core_events [16][$];
  chain_set_t  core_chains [CHANNELS];
  int          shifts_seen [CHANNELS];
  link_word_t  link_queue [$];
  real         row_accept_ns [int];
  int          link_gap_percent;
  int          out_ready_mode;
  int          words_accepted;

  // words expected from the bridge
  reply_t      expected_replies [$];
  logic [63:0] expected_records [$];
  // reset causes not yet reported in a NOTICE
  bit          notice_pending;
  logic [1:0]  notice_causes;
  bit          notice_flexible;
  logic [1:0]  notice_log [$];
  int          notice_failures;
  string       notice_failure;
  // A core reset alone closes the link ports at the third clk_link edge
  // after its fall. Until then words still move: those expected at the
  // fall may leave in order, and so may the NOTICE of an earlier reset.
  bit          closing;
  int          closing_edges;
  reply_t      closing_replies [$];
  logic [63:0] closing_records [$];
  logic [1:0]  closing_causes;
  int          closing_words_in;
  int          closing_words_out;
  int          closing_notices;
  // the controller goes on after a core reset instead of stopping
  bit          link_continue;
  logic [31:0] reply_values [int];
  bit          reply_logging;
  logic [39:0] reply_log [$];
  int          records_seen;
  real         first_fail_ns;
  // records of failing shifts that have left the ports but not the link,
  // and the last time there were any
  int          records_pending;
  real         records_busy_ns;

  // results, and the first failure after a sweep point's mark, which is
  // kept even when no more failures are printed
  int          failures;
  int          failure_mark;
  string       marked_failure;
  // the first failure after the mark that is not a port timing rule
  string       marked_word_failure;
  real         buffer_figure;
  real         stream_figure;

  longint unsigned random_state;

  // ---------------------------------------------------------------------
  // register and test model, in link order

  bit          model_stream;
  logic [31:0] model_mask_lo [CHANNELS];
  logic [31:0] model_mask_hi [CHANNELS];
  bit          model_link_abort;
  bit          model_core_reset;
  bit          model_error_seen;
  bit          model_status_unsure;
  // STATUS.fail_seen: its value, whether a READ may see either value, and the
  // records generated since the last clear whose counting the DONE confirms
  bit          model_fail_seen;
  bit          model_fail_unsure;
  int          model_fail_records;
  // While fail_seen waits on the records of one test, a READ of STATUS is
  // held to what the ports show: 0 if its reply left before the first failing
  // shift, 1 if it was taken after a record was surely counted. A clear in
  // mid-test mixes two tests' records, and then only the invariants hold.
  int          window_epoch;
  int          window_test;
  bit          window_mixed;
  int          window_fail_shifts;
  real         window_first_fail_ns;
  real         window_certain_ns;
  bit          model_active;
  int          model_length;
  int          model_count;
  int          model_rows_sent;
  int          model_fail_count;
  int          model_patterns_done;

  // generator state of the active test
  logic [255:0] batch_rows [$];
  int          batch_ids [$];
  int          test_number;
  int          next_pattern;
  int          test_records;
  int          next_row_id;
  chain_set_t  ref_chains [CHANNELS];
  chain_set_t  test_end_chains [CHANNELS];
  logic [63:0] ref_ring [CHANNELS];

  // generator plan
  int          plan_flip_percent;
  logic [CHANNELS-1:0] plan_fail_every_shift;
  int          plan_fail_patterns;
  int          plan_fail_rows;
  int          plan_defect_percent;
  bit          plan_code_sweep;
  int          plan_code_percent;
  int          plan_compare_off_percent;
  bit          plan_end_of_test;
  bit          plan_reserved_bits;
  int          plan_measure;
  int          plan_force_channel;
  int          plan_force_chain;
  int          plan_force_row;

  typedef struct {
    int          pattern;
    int          row;
    int          channel;
    logic [63:0] invert;
    logic [7:0]  flip;
  } defect_t;

  defect_t     plan_defects [$];

  // ---------------------------------------------------------------------
  // reference functions, kept in a class so the simulator compiles each once

  class scoreboard;

    // ---------------------------------------------------------------------
    // random numbers and failures

    static function automatic void seed_random(longint unsigned seed);
      random_state = (seed + 1) * 64'h9E37_79B9_7F4A_7C15;
      if (random_state == 0)
        random_state = 1;
    endfunction

    static function automatic longint unsigned random64();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    static function automatic int random_below(int limit);
      return int'(random64() % 64'(limit));
    endfunction

    static function automatic bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    static function automatic void bench_fail(string reason, bit port_rule = 0);
      failures++;
      if (failures == failure_mark + 1)
        marked_failure = reason;
      if (failure_mark >= 0 && !port_rule && marked_word_failure == "")
        marked_word_failure = reason;
      if (failures <= 40)
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, reason);
    endfunction

    // Streaming is paced by the link in both grades, so the 100 MHz grade
    // keeps 87.5 ns a shift, and packet phase makes short patterns slower.
    static function automatic void set_grade(real period);
      core_period_ns = period;
      grade_mhz = 0;
      if (period > 12.5 * 0.99 && period < 12.5 * 1.01) begin
        grade_mhz = 80;
        stream_limit = 7.0;
        stream_min_rows = 0;
      end
      else if (period > 10.0 * 0.99 && period < 10.0 * 1.01) begin
        grade_mhz = 100;
        stream_limit = 8.75;
        stream_min_rows = 64;
      end
      else
        bench_fail($sformatf("no speed grade has a core period of %0.3f ns", period));
    endfunction

    // ---------------------------------------------------------------------
    // decompressor, mask and compactor

    static function automatic logic [63:0] ring_step(logic [63:0] state, logic [3:0] inject);
      logic [63:0] next;
      next = {state[62:0], state[63]};
      if (state[63])
        next ^= RING_FEEDBACK;
      for (int k = 0; k < INJECT_BITS; k++)
        next[INJECT_TAP[k]] ^= inject[k];
      return next;
    endfunction

    static function automatic logic [63:0] phase_shift(logic [63:0] ring);
      logic [63:0] bits;
      for (int j = 0; j < CHAIN_COUNT; j++)
        bits[j] = ring[PHASE_TAP_A[j]] ^ ring[PHASE_TAP_B[j]] ^ ring[PHASE_TAP_C[j]];
      return bits;
    endfunction

    static function automatic logic [63:0] dynamic_mask(logic [5:0] code);
      logic [63:0] group;
      group = 64'hF << (4 * code[3:0]);
      case (code[5:4])
        2'b00: return '0;
        2'b01: return group;
        2'b10: return ~group;
        default: return '1;
      endcase
    endfunction

    static function automatic logic [7:0] compact(logic [63:0] bits);
      logic [7:0] outputs;
      outputs = '0;
      for (int j = 0; j < CHAIN_COUNT; j++)
        if (bits[j])
          outputs ^= COMPACT_MAP[j];
      return outputs;
    endfunction

    // ---------------------------------------------------------------------
    // core group behaviour

    static function automatic logic [63:0] last_cells(chain_set_t chains);
      logic [63:0] bits;
      for (int j = 0; j < 64; j++)
        bits[j] = chains[j][CHAIN_LENGTH-1];
      return bits;
    endfunction

    static function automatic chain_set_t shift_chains(chain_set_t chains, logic [63:0] scan_in);
      chain_set_t next;
      for (int j = 0; j < 64; j++)
        next[j] = {chains[j][CHAIN_LENGTH-2:0], scan_in[j]};
      return next;
    endfunction

    // Each cell takes its own value, a neighbour in the next chain and, in the
    // first cell, an inversion, so a capture moves every chain's contents.
    static function automatic chain_set_t capture_chains(chain_set_t chains);
      chain_set_t next;
      for (int j = 0; j < 64; j++)
        for (int i = 0; i < CHAIN_LENGTH; i++)
          next[j][i] = chains[j][i] ^ chains[(j + 1) % 64][(i + 3) % CHAIN_LENGTH] ^ (i == 0);
      return next;
    endfunction

    static function automatic void clear_plan();
      plan_flip_percent = 0;
      plan_fail_every_shift = '0;
      plan_fail_patterns = 1 << 30;
      plan_fail_rows = 1 << 30;
      plan_defect_percent = 0;
      plan_code_sweep = 0;
      plan_code_percent = 0;
      plan_compare_off_percent = 0;
      plan_end_of_test = 0;
      plan_reserved_bits = 0;
      plan_measure = 0;
      plan_force_channel = -1;
      plan_defects.delete();
    endfunction

    static function automatic void init_model();
      model_stream = 0;
      foreach (model_mask_lo[c]) begin
        model_mask_lo[c] = '0;
        model_mask_hi[c] = '0;
      end
      model_link_abort = 0;
      model_core_reset = 1;
      model_error_seen = 0;
      model_status_unsure = 0;
      model_fail_seen = 0;
      model_fail_unsure = 0;
      model_fail_records = 0;
      window_epoch = 0;
      window_test = -1;
      window_mixed = 1;
      model_active = 0;
      model_rows_sent = 0;
      model_fail_count = 0;
      model_patterns_done = 0;
      test_number = 0;
      next_row_id = 0;
      link_gap_percent = 0;
      out_ready_mode = 0;
      notice_pending = 0;
      notice_causes = '0;
      notice_flexible = 0;
      notice_log.delete();
      notice_failures = 0;
      closing = 0;
      closing_edges = 0;
      closing_causes = '0;
      closing_words_in = 0;
      closing_words_out = 0;
      closing_notices = 0;
      link_continue = 0;
      failures = 0;
      marked_word_failure = "";
      failure_mark = -1;
      records_seen = 0;
      reply_logging = 0;
      first_fail_ns = -1.0;
      records_pending = 0;
      records_busy_ns = 0.0;
      words_accepted = 0;
      buffer_figure = 0.0;
      stream_figure = 0.0;
      foreach (core_chains[c]) begin
        core_chains[c] = '0;
        shifts_seen[c] = 0;
      end
      clear_plan();
    endfunction

    static function automatic void notice_fail(string reason);
      notice_failures++;
      notice_failure = reason;
      bench_fail(reason);
    endfunction

    static function automatic bit valid_address(int address);
      return address <= REG_OCCUPANCY
          || (address >= REG_MASK_LO && address < REG_MASK_LO + CHANNELS)
          || (address >= REG_MASK_HI && address < REG_MASK_HI + CHANNELS);
    endfunction

    // 'row' marks the last word of a row, whose arrival the shift checks wait for
    static function automatic void push_word(logic [63:0] word, bit header = 1, int row = -1);
      link_word_t entry;
      entry.word = word;
      entry.header = header;
      entry.row = row;
      link_queue.push_back(entry);
    endfunction

    static function automatic void expect_reply(logic [63:0] word, logic [63:0] care = '1);
      reply_t entry;
      entry.word = word;
      entry.care = care;
      entry.other = word;
      entry.either = 0;
      entry.window_id = -1;
      entry.window_epoch = -1;
      expected_replies.push_back(entry);
    endfunction

    static function automatic void expect_reply_either(logic [63:0] word, logic [63:0] other);
      reply_t entry;
      entry.word = word;
      entry.care = '1;
      entry.other = other;
      entry.either = 1;
      entry.window_id = -1;
      entry.window_epoch = -1;
      expected_replies.push_back(entry);
    endfunction

    static function automatic void expect_error(int code, logic [3:0] opcode, int address);
      logic [63:0] care;
      care = '1;
      if (opcode != OP_WRITE && opcode != OP_READ)
        care[47:40] = '0;
      expect_reply(error_word(code, opcode, address), care);
      model_error_seen = 1;
    endfunction

    static function automatic bit test_complete_sent();
      return model_active && model_rows_sent == model_length * model_count;
    endfunction

    // 'row' gives the word an id in row_accept_ns, for a probe whose edge matters
    static function automatic void send_write(int address, logic [31:0] data, int row = -1);
      push_word(write_word(address, data), 1, row);
      if (!valid_address(address)) begin
        expect_error(ERR_BAD_ADDRESS, OP_WRITE, address);
        return;
      end
      if (model_active && model_rows_sent % model_length != 0) begin
        expect_error(ERR_MID_PATTERN, OP_WRITE, address);
        return;
      end
      if (address == REG_CONTROL)
        model_stream = data[0];
      else if (address == REG_STATUS) begin
        if (data[1]) begin
          model_link_abort = 0;
          model_status_unsure = 0;
        end
        if (data[2]) model_core_reset = 0;
        if (data[3]) model_error_seen = 0;
        // records of the active test may still be counted after the clear
        if (data[4]) begin
          model_fail_seen = 0;
          model_fail_unsure = model_active && test_records > 0;
          model_fail_records = 0;
          if (model_fail_unsure)
            window_mixed = 1;
        end
      end
      else if (address >= REG_MASK_HI)
        model_mask_hi[address - REG_MASK_HI] = data;
      else if (address >= REG_MASK_LO)
        model_mask_lo[address - REG_MASK_LO] = data;
    endfunction

    static function automatic logic [31:0] predicted_register(int address, output logic [31:0] care);
      care = '1;
      case (address)
        REG_ID: return ID_VALUE;
        REG_CONTROL: return 32'(model_stream);
        REG_STATUS: begin
          if (test_complete_sent())
            care[0] = 0;
          if (model_status_unsure)
            care[1] = 0;
          if (model_fail_unsure)
            care[4] = 0;
          return {27'h0, model_fail_seen, model_error_seen, model_core_reset, model_link_abort, model_active};
        end
        REG_FAIL_COUNT: begin
          if (model_active)
            care = '0;
          return model_fail_count;
        end
        REG_PATTERNS_DONE: begin
          if (model_active)
            care = '0;
          return model_patterns_done;
        end
        REG_OCCUPANCY: begin
          if (model_active)
            care = '0;
          return 0;
        end
        default: begin
          if (address >= REG_MASK_HI)
            return model_mask_hi[address - REG_MASK_HI];
          return model_mask_lo[address - REG_MASK_LO];
        end
      endcase
    endfunction

    static function automatic void send_read(int address, int row = -1);
      logic [31:0] value;
      logic [31:0] care;
      if (address == REG_STATUS && row < 0)
        row = next_row_id++;
      push_word(read_word(address), 1, row);
      if (!valid_address(address)) begin
        expect_error(ERR_BAD_ADDRESS, OP_READ, address);
        return;
      end
      value = predicted_register(address, care);
      expect_reply(reply_word(address, value), {16'hFFFF, 16'hFFFF, care});
      if (address == REG_STATUS && !care[4] && !window_mixed) begin
        expected_replies[expected_replies.size() - 1].window_id = row;
        expected_replies[expected_replies.size() - 1].window_epoch = window_epoch;
      end
    endfunction

    static function automatic void send_read_value(int address, logic [31:0] value, logic [31:0] care = '1);
      push_word(read_word(address));
      expect_reply(reply_word(address, value), {32'hFFFF_FFFF, care});
    endfunction

    // read every register whose value the model knows
    static function automatic void send_read_all();
      send_read(REG_ID);
      send_read(REG_CONTROL);
      send_read(REG_STATUS);
      send_read(REG_FAIL_COUNT);
      send_read(REG_PATTERNS_DONE);
      send_read(REG_OCCUPANCY);
      for (int c = 0; c < CHANNELS; c++) begin
        send_read(REG_MASK_LO + c);
        send_read(REG_MASK_HI + c);
      end
    endfunction

    static function automatic bit send_start(int length, int count);
      push_word(start_word(length, count));
      if (length < 17 || length > 512 || count == 0) begin
        expect_error(ERR_BAD_LENGTH, OP_START, 0);
        return 0;
      end
      if (model_active) begin
        expect_error(ERR_TEST_ACTIVE, OP_START, 0);
        return 0;
      end
      model_active = 1;
      model_length = length;
      model_count = count;
      model_rows_sent = 0;
      model_fail_count = 0;
      model_patterns_done = 0;
      test_number++;
      next_pattern = 0;
      test_records = 0;
      return 1;
    endfunction

    // a ROWS packet that the bridge must discard whole
    static function automatic void send_refused_rows(int rows);
      push_word(rows_word(rows));
      for (int k = 0; k < 4 * rows; k++)
        push_word(random64(), 0);
      expect_error(ERR_NO_TEST, OP_ROWS, 0);
    endfunction

    static function automatic void send_bad_opcode(logic [3:0] opcode, logic [59:0] body);
      push_word({opcode, body});
      expect_error(ERR_BAD_OPCODE, opcode, 0);
    endfunction

    // ---------------------------------------------------------------------
    // pattern generator

    // Returns the injection variable (4 * row + bit) to invert so that
    // scan-in bit 'chain' is one at row 'target', or -1 when it already is.
    // The ring is tracked symbolically over the injected variables.
    static function automatic int force_scan_in_one(logic [127:0] values, int target, int chain);
      logic [127:0] symbol [64];
      logic [127:0] next [64];
      logic [127:0] expression;
      int variable;
      for (int b = 0; b < 64; b++)
        symbol[b] = '0;
      for (int n = 0; n <= target; n++) begin
        for (int b = 0; b < 64; b++)
          next[b] = symbol[(b + 63) % 64];
        for (int b = 0; b < 64; b++)
          if (RING_FEEDBACK[b])
            next[b] ^= symbol[63];
        for (int k = 0; k < INJECT_BITS; k++)
          next[INJECT_TAP[k]][4 * n + k] = 1'b1;
        symbol = next;
      end
      expression = symbol[PHASE_TAP_A[chain]] ^ symbol[PHASE_TAP_B[chain]] ^ symbol[PHASE_TAP_C[chain]];
      if (expression == '0) begin
        bench_fail($sformatf("scan-in bit %0d at row %0d depends on no injected variable", chain, target));
        return -1;
      end
      if (^(expression & values) == 1'b1)
        return -1;
      variable = 0;
      while (!expression[variable])
        variable++;
      return variable;
    endfunction

    static function automatic void generate_pattern();
      int pattern = next_pattern;
      int length = model_length;
      bit last_pattern = (pattern == model_count - 1);
      bit end_of_test = last_pattern && plan_end_of_test;
      int first_id = next_row_id;
      logic [3:0] injects [CHANNELS][512];
      logic [5:0] codes [CHANNELS];
      core_event_t event_entry;

      for (int c = 0; c < CHANNELS; c++) begin
        for (int n = 0; n < length; n++)
          injects[c][n] = 4'(random64());
        if (c == plan_force_channel) begin
          logic [127:0] values = '0;
          int variable;
          for (int n = 0; n <= plan_force_row; n++)
            values[4 * n +: 4] = injects[c][n];
          variable = force_scan_in_one(values, plan_force_row, plan_force_chain);
          if (variable >= 0)
            injects[c][variable / 4][variable % 4] ^= 1'b1;
        end
      end

      for (int n = 0; n < length; n++) begin
        logic [255:0] row;
        bit compare;
        int row_id = next_row_id++;
        int row_records = 0;
        core_event_t row_events [CHANNELS];
        row = '0;
        compare = !chance(plan_compare_off_percent);
        row[252] = compare;
        row[253] = end_of_test && n == length - 1;
        if (plan_reserved_bits)
          row[255:254] = 2'(random64());

        for (int c = 0; c < CHANNELS; c++) begin
          logic [63:0] scan_in;
          logic [63:0] scan_out;
          logic [63:0] invert;
          logic [63:0] mask;
          logic [7:0]  flip;
          logic [7:0]  expected;
          logic [7:0]  mismatch;
          logic [5:0]  code;

          ref_ring[c] = ring_step(n == 0 ? 64'h0 : ref_ring[c], injects[c][n]);
          scan_in = phase_shift(ref_ring[c]);
          scan_out = last_cells(ref_chains[c]);

          code = '0;
          if (chance(plan_code_percent))
            code = 6'(random64());
          if (plan_code_sweep)
            code = 6'(n * CHANNELS + c + 7 * pattern);
          flip = '0;
          if (chance(plan_flip_percent))
            flip = 8'h1 << random_below(8);
          if (plan_fail_every_shift[c] && pattern < plan_fail_patterns && n < plan_fail_rows)
            flip = 8'(random_below(255) + 1);
          invert = '0;
          if (chance(plan_defect_percent))
            invert[random_below(64)] = 1'b1;
          foreach (plan_defects[d])
            if (plan_defects[d].pattern == pattern && plan_defects[d].row == n && plan_defects[d].channel == c) begin
              invert ^= plan_defects[d].invert;
              flip ^= plan_defects[d].flip;
            end

          mask = {model_mask_hi[c], model_mask_lo[c]} | dynamic_mask(code);
          expected = compact(scan_out & ~mask) ^ flip;
          mismatch = compact((scan_out ^ invert) & ~mask) ^ expected;
          if (compare && mismatch != 0) begin
            expected_records.push_back(fail_word(pattern, n, c, mismatch));
            test_records++;
            model_fail_records++;
            row_records++;
            if (!model_fail_seen) begin
              if (!model_fail_unsure) begin
                window_epoch++;
                window_test = test_number;
                window_mixed = 0;
                window_fail_shifts = 0;
                window_first_fail_ns = -1.0;
                window_certain_ns = -1.0;
              end
              else if (window_test != test_number)
                window_mixed = 1;
              model_fail_unsure = 1;
            end
          end
          row[18 * c +: 18] = {code, expected, injects[c][n]};
          ref_chains[c] = shift_chains(ref_chains[c], scan_in);

          event_entry.capture = 0;
          event_entry.scan_in = scan_in;
          event_entry.invert = invert;
          event_entry.test = test_number;
          event_entry.pattern = pattern;
          event_entry.row = n;
          event_entry.length = length;
          event_entry.wait_row = model_stream ? row_id : first_id + length - 1;
          event_entry.stream = model_stream;
          event_entry.measure = c == 0 ? plan_measure : 0;
          event_entry.force_one = (c == plan_force_channel && n == plan_force_row) ? plan_force_chain : -1;
          row_events[c] = event_entry;
        end
        for (int c = 0; c < CHANNELS; c++) begin
          row_events[c].records = row_records;
          core_events[c].push_back(row_events[c]);
        end
        batch_rows.push_back(row);
        batch_ids.push_back(row_id);
      end

      for (int c = 0; c < CHANNELS; c++)
        if (!end_of_test) begin
          ref_chains[c] = capture_chains(ref_chains[c]);
          event_entry.capture = 1;
          event_entry.scan_in = '0;
          event_entry.invert = '0;
          event_entry.pattern = pattern;
          event_entry.row = length;
          event_entry.measure = 0;
          event_entry.force_one = -1;
          event_entry.records = 0;
          core_events[c].push_back(event_entry);
        end

      next_pattern++;
      if (last_pattern) begin
        expected_records.push_back(done_word(model_count, test_records));
        test_end_chains = ref_chains;
      end
    endfunction

    // queue ROWS packets for the first 'limit' generated rows (all by default)
    static function automatic void send_batch(int rows_per_packet, int limit = -1);
      int index = 0;
      int total = batch_rows.size();
      if (limit >= 0 && limit < total)
        total = limit;
      while (index < total) begin
        int rows = total - index;
        if (rows > rows_per_packet)
          rows = rows_per_packet;
        push_word(rows_word(rows));
        for (int r = 0; r < rows; r++)
          for (int w = 0; w < 4; w++)
            push_word(batch_rows[index + r][64 * w +: 64], 0, w == 3 ? batch_ids[index + r] : -1);
        index += rows;
      end
      model_rows_sent += total;
      repeat (total) begin
        void'(batch_rows.pop_front());
        void'(batch_ids.pop_front());
      end
    endfunction

    // generate and queue the next patterns of the active test
    static function automatic void send_patterns(int patterns, int rows_per_packet);
      for (int p = 0; p < patterns; p++)
        generate_pattern();
      send_batch(rows_per_packet);
    endfunction

    // the generator starts from the core groups' own contents
    static function automatic void sync_chains();
      ref_chains = core_chains;
    endfunction

    // ---------------------------------------------------------------------
    // resets

    static function automatic void reset_begin(bit link, bit core);
      if (link) begin
        closing = 0;
        closing_replies.delete();
        closing_records.delete();
        closing_causes = '0;
      end
      else begin
        if (!closing)
          closing_causes = notice_causes;
        closing = 1;
        closing_edges = 0;
        foreach (expected_replies[k])
          closing_replies.push_back(expected_replies[k]);
        foreach (expected_records[k])
          closing_records.push_back(expected_records[k]);
      end
      expected_replies.delete();
      expected_records.delete();
      // A cause is pending from its reset's fall until a NOTICE carrying it
      // is taken. A reset that falls while another cause is pending may
      // share that NOTICE or get one of its own, so the causes may then come
      // in one NOTICE or two.
      notice_flexible = notice_causes != 2'b00;
      notice_causes |= {link, core};
      notice_pending = 1;

      if (core) begin
        model_stream = 0;
        foreach (model_mask_lo[c]) begin
          model_mask_lo[c] = '0;
          model_mask_hi[c] = '0;
        end
        model_core_reset = 1;
        model_error_seen = 0;
        model_link_abort = 0;
      end
      if (link && !core && model_active)
        model_link_abort = 1;
      // A link reset keeps fail_seen, and records of the aborted test that
      // were counted before the flush may have set it.
      if (core) begin
        model_fail_seen = 0;
        model_fail_unsure = 0;
      end
      else if (model_fail_records > 0 && !model_fail_seen) begin
        model_fail_seen = !window_mixed && window_test == test_number && window_certain_ns >= 0.0;
        model_fail_unsure = !model_fail_seen;
        window_mixed = 1;
      end
      model_fail_records = 0;
      records_pending = 0;
      records_busy_ns = $realtime;
      model_status_unsure = link && core;
      model_active = 0;
      model_fail_count = 0;
      model_patterns_done = 0;
      // The controller stops at a reset. After a core reset alone it still
      // finishes the packet in progress, which the link side then discards.
      // With link_continue it goes on, and the ports' close decides which
      // packets are lost.
      if (link)
        link_queue.delete();
      else if (!link_continue)
        keep_words(packet_end());
      batch_rows.delete();
      batch_ids.delete();
    endfunction

    static function automatic void keep_words(int count);
      while (link_queue.size() > count)
        void'(link_queue.pop_back());
    endfunction

    // index of the first header behind the word at the port
    static function automatic int packet_end();
      if (link_queue.size() == 0 || link_queue[0].header)
        return 0;
      for (int k = 1; k < link_queue.size(); k++)
        if (link_queue[k].header)
          return k;
      return link_queue.size();
    endfunction

    // Third clk_link edge after a core reset alone: the ports are closed.
    // Every packet with a word taken up to here is lost, and the link side
    // drops the rest of the one in progress. Packets not yet begun are lost
    // too, unless the controller goes on, and then they are predicted again
    // from the state after the reset.
    static function automatic void close_core_window();
      link_word_t rest [$];
      int first = packet_end();
      closing = 0;
      closing_replies.delete();
      closing_records.delete();
      closing_causes = '0;
      expected_replies.delete();
      expected_records.delete();
      for (int k = first; k < link_queue.size(); k++)
        rest.push_back(link_queue[k]);
      keep_words(first);
      if (!link_continue)
        return;
      for (int k = 0; k < rest.size(); k++) begin
        logic [63:0] word = rest[k].word;
        case (word[63:60])
          OP_READ: send_read(word[47:40]);
          OP_WRITE: send_write(word[47:40], word[31:0]);
          OP_START: void'(send_start(word[41:32], word[15:0]));
          OP_ROWS: begin
            if (model_active)
              bench_fail("bench: rows of a test behind a core reset");
            push_word(word);
            while (k + 1 < rest.size() && !rest[k + 1].header) begin
              k++;
              push_word(rest[k].word, 0);
            end
            expect_error(ERR_NO_TEST, OP_ROWS, 0);
          end
          default: send_bad_opcode(word[63:60], word[59:0]);
        endcase
      end
    endfunction

    // drop the shifts of tests up to 'test'; a reset has aborted them
    static function automatic void flush_core_events(int test);
      foreach (core_events[c])
        while (core_events[c].size() > 0 && core_events[c][0].test <= test)
          void'(core_events[c].pop_front());
    endfunction

    // ---------------------------------------------------------------------
    // failing shifts at the ports and fail_seen

    // Called once for every failing shift, from channel 0's core group. The
    // credit rule lets at most D = 10 results wait uncounted behind the
    // logger, so a record of the test has surely been counted once thirteen
    // failing shifts have reached the ports.
    static function automatic void note_failing_shift(int test, int records);
      records_pending += records;
      records_busy_ns = $realtime;
      if (window_mixed || test != window_test)
        return;
      window_fail_shifts++;
      if (window_first_fail_ns < 0.0)
        window_first_fail_ns = $realtime;
      if (window_fail_shifts == 13 && window_certain_ns < 0.0)
        window_certain_ns = $realtime;
    endfunction

    // fail_seen in a REPLY of STATUS while the model cannot say it alone
    static function automatic void check_window(reply_t entry, logic seen);
      int expected = -1;
      real taken_from;
      if (entry.window_epoch != window_epoch || window_mixed)
        return;
      if (!row_accept_ns.exists(entry.window_id)) begin
        bench_fail("bench: a READ of STATUS was answered but never taken from the link");
        return;
      end
      taken_from = row_accept_ns[entry.window_id];
      if (window_certain_ns >= 0.0 && window_certain_ns < taken_from)
        expected = 1;
      else if (window_first_fail_ns < 0.0 || window_first_fail_ns > $realtime)
        expected = 0;
      if (expected >= 0 && seen !== 1'(expected))
        bench_fail($sformatf("fail_seen read %0b in a REPLY of STATUS, where the ports show it %0d", seen, expected));
    endfunction

    // ---------------------------------------------------------------------
    // words from the bridge

    static function automatic bit reply_matches(reply_t entry, logic [63:0] word);
      if ((word & entry.care) == (entry.word & entry.care))
        return 1;
      return entry.either && word == entry.other;
    endfunction

    static function automatic void receive_word(logic [63:0] word);
      logic [3:0] opcode = word[63:60];

      if (closing) begin
        closing_words_out++;
        take_while_closing(word);
        return;
      end

      if (opcode == OP_NOTICE) begin
        notice_log.push_back(word[1:0]);
        if (!notice_pending) begin
          notice_fail($sformatf("NOTICE %h without a reset cause pending", word));
          return;
        end
        if (word[63:2] != notice_word(2'b00) >> 2 || word[1:0] == 2'b00 || (word[1:0] & ~notice_causes) != 2'b00)
          notice_fail($sformatf("NOTICE %h after resets with causes %b pending", word, notice_causes));
        else if (!notice_flexible && word != notice_word(notice_causes))
          notice_fail($sformatf("NOTICE: expected %h, seen %h", notice_word(notice_causes), word));
        notice_causes &= ~word[1:0];
        notice_pending = notice_causes != 2'b00;
        notice_flexible = notice_flexible && notice_pending;
        return;
      end

      // The ports close at a reset's fall and open with the NOTICE, so no
      // word queued before the reset may leave after it.
      if (notice_pending) begin
        bench_fail($sformatf("word %h before the NOTICE of a reset", word));
        return;
      end

      case (opcode)
        OP_REPLY, OP_ERROR: begin
          if (expected_replies.size() == 0)
            bench_fail($sformatf("unexpected reply %h", word));
          else begin
            reply_t entry = expected_replies.pop_front();
            if (!reply_matches(entry, word))
              bench_fail($sformatf("reply: expected %h (care %h%s), seen %h", entry.word, entry.care,
                                   entry.either ? $sformatf(" or %h", entry.other) : "", word));
            else if (entry.window_id >= 0)
              check_window(entry, word[4]);
            if (word[63:60] == OP_REPLY)
            reply_values[word[47:40]] = word[31:0];
            if (word[63:60] == OP_REPLY && reply_logging)
              reply_log.push_back({word[47:40], word[31:0]});
          end
        end
        OP_FAIL, OP_DONE: begin
          records_seen++;
          if (opcode == OP_FAIL) begin
            if (records_pending > 0)
              records_pending--;
            records_busy_ns = $realtime;
            if (!window_mixed && window_test == test_number && window_certain_ns < 0.0)
              window_certain_ns = $realtime;
          end
          if (opcode == OP_FAIL && first_fail_ns < 0.0)
            first_fail_ns = $realtime;
          if (expected_records.size() == 0)
            bench_fail($sformatf("unexpected record %h", word));
          else begin
            logic [63:0] expected = expected_records.pop_front();
            if (word != expected)
              bench_fail($sformatf("record: expected %h, seen %h", expected, word));
            else if (opcode == OP_DONE) begin
                model_active = 0;
              foreach (core_chains[c])
                if (core_chains[c] != test_end_chains[c])
                  bench_fail($sformatf("channel %0d: chain contents at DONE differ from the reference", c));
              model_fail_count = word[31:0];
              model_patterns_done = word[47:32];
              // every record of the test has been counted by now
              if (model_fail_records > 0) begin
                model_fail_seen = 1;
                model_fail_unsure = 0;
                model_fail_records = 0;
              end
            end
          end
        end
        default:
          bench_fail($sformatf("word with unknown opcode %h", word));
      endcase
    endfunction

    // A word taken between a core reset's fall and the ports' close was
    // waiting before the fall, so it is the next one expected then. A
    // NOTICE there ends the handshake of an earlier reset, so it carries
    // some of the causes pending at the fall. Loaded after the fall, it may
    // carry the new core reset's cause too, but that cause stays pending
    // for the NOTICE after the core reset's own handshake.
    static function automatic void take_while_closing(logic [63:0] word);
      logic [3:0] opcode = word[63:60];
      if (opcode == OP_NOTICE) begin
        closing_notices++;
        notice_log.push_back(word[1:0]);
        if (word[63:2] != notice_word(2'b00) >> 2 || (word[1:0] & closing_causes) == 2'b00
            || (word[1:0] & ~(closing_causes | 2'b01)) != 2'b00)
          notice_fail($sformatf("NOTICE %h taken before the ports closed on a core reset, with causes %b pending at its fall",
                                word, closing_causes));
        closing_causes &= ~word[1:0];
        notice_causes = (notice_causes & ~word[1:0]) | 2'b01;
        notice_pending = 1;
        return;
      end

      if (closing_causes != 2'b00) begin
        bench_fail($sformatf("word %h before the NOTICE of a reset", word));
        return;
      end

      case (opcode)
        OP_REPLY, OP_ERROR: begin
          if (closing_replies.size() == 0)
            bench_fail($sformatf("reply %h after a core reset fell, with no reply outstanding", word));
          else begin
            reply_t entry = closing_replies.pop_front();
            if (!reply_matches(entry, word))
              bench_fail($sformatf("reply after a core reset fell: expected %h (care %h%s), seen %h", entry.word, entry.care,
                                   entry.either ? $sformatf(" or %h", entry.other) : "", word));
            else if (entry.window_id >= 0)
              check_window(entry, word[4]);
            if (opcode == OP_REPLY)
              reply_values[word[47:40]] = word[31:0];
          end
        end
        OP_FAIL, OP_DONE: begin
          records_seen++;
          if (closing_records.size() == 0)
            bench_fail($sformatf("record %h after a core reset fell, with no record outstanding", word));
          else begin
            logic [63:0] expected = closing_records.pop_front();
            if (word != expected)
              bench_fail($sformatf("record after a core reset fell: expected %h, seen %h", expected, word));
          end
        end
        default:
          bench_fail($sformatf("word with unknown opcode %h", word));
      endcase
    endfunction

  endclass

endpackage
