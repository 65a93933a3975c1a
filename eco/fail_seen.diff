--- a/rtl/scb_decoder.sv
+++ b/rtl/scb_decoder.sv
@@ -31,6 +31,7 @@ module scb_decoder #(
   output logic [1:0]             row_word_index,
   output logic [63:0]            row_data,
   input  logic [COUNT_BITS-1:0]  fail_count,
+  input  logic                   record_counted,
   output logic                   reply_valid,
   output logic [63:0]            reply_word,
   input  logic                   reply_taken,
@@ -64,7 +65,9 @@ module scb_decoder #(
   localparam logic [3:0] MASK_LO_PAGE = 4'h1;
   localparam logic [3:0] MASK_HI_PAGE = 4'h2;
 
-  localparam logic [31:0] ID_VALUE = {24'h5cb001, 8'(CHANNELS)};
+  // ID bits 15:12 give the metal revision: 0 on release 1.4, 1 on release 1.5
+  localparam logic [3:0] METAL_REVISION = 4'd1;
+  localparam logic [31:0] ID_VALUE = {16'h5cb0, METAL_REVISION, 4'h1, 8'(CHANNELS)};
   localparam int MIN_LENGTH = 17;
   localparam int MAX_LENGTH = 512;
   localparam int LENGTH_BITS = 10;
@@ -113,6 +116,7 @@ module scb_decoder #(
   logic        link_abort;
   logic        core_reset;
   logic        error_seen;
+  logic        fail_seen;
   logic        mask_lo_address;
   logic        mask_hi_address;
   logic        mask_address;
@@ -129,7 +133,7 @@ module scb_decoder #(
     case (address)
       ADDR_ID:            read_value = ID_VALUE;
       ADDR_CONTROL:       read_value = {31'd0, stream_mode};
-      ADDR_STATUS:        read_value = {28'd0, error_seen, core_reset, link_abort, test_active};
+      ADDR_STATUS:        read_value = {27'd0, fail_seen, error_seen, core_reset, link_abort, test_active};
       ADDR_FAIL_COUNT:    read_value = 32'(fail_count);
       ADDR_PATTERNS_DONE: read_value = {16'd0, patterns_done};
       ADDR_OCCUPANCY:     read_value = {22'd0, occupancy};
@@ -350,6 +354,7 @@ module scb_decoder #(
       link_abort <= 1'b0;
       core_reset <= 1'b1;
       error_seen <= 1'b0;
+      fail_seen <= 1'b0;
     end else begin
       if (clear && test_active)
         link_abort <= 1'b1;
@@ -361,6 +366,11 @@ module scb_decoder #(
         error_seen <= 1'b1;
       else if (config_write && address == ADDR_STATUS && data[3])
         error_seen <= 1'b0;
+      // a record counted in the cycle of a clear wins over it
+      if (record_counted)
+        fail_seen <= 1'b1;
+      else if (config_write && address == ADDR_STATUS && data[4])
+        fail_seen <= 1'b0;
     end
   end
 
--- a/rtl/scb_fail_logger.sv
+++ b/rtl/scb_fail_logger.sv
@@ -27,6 +27,7 @@ module scb_fail_logger #(
   output logic                  credit_return,
   output logic                  done_sent,
   output logic [COUNT_BITS-1:0] fail_count,
+  output logic                  record_counted,
   output logic                  word_valid,
   output logic [63:0]           word,
   input  logic                  word_taken,
@@ -246,6 +247,9 @@ module scb_fail_logger #(
   logic                   fail_valid;
 
   assign record_written = write_enable && record_phase;
+  // the event that the fail count counts, for STATUS.fail_seen (a START is
+  // never accepted while a record is being written)
+  assign record_counted = record_written && !clear;
   assign record_released = read_hi;
   assign read_busy = read_lo || read_hi || latched_hi;
   assign read_start = stored != '0 && !read_busy && !fail_valid;
@@ -372,4 +376,9 @@ module scb_fail_logger #(
 
   a_staging_room: assert property (@(posedge clk) disable iff (in_reset)
     push |-> queued < 4'(STAGING_DEPTH) || pop);
+
+  // STATUS.fail_seen counts on this: the fail count's START clear never
+  // meets a record
+  a_start_no_record: assert property (@(posedge clk) disable iff (in_reset)
+    start |-> !record_written);
 endmodule
--- a/rtl/sibuyan_scb.sv
+++ b/rtl/sibuyan_scb.sv
@@ -219,6 +219,7 @@ module sibuyan_scb #(
   logic [1:0]             row_word_index;
   logic [63:0]            row_data;
   logic [COUNT_BITS-1:0]  fail_count;
+  logic                   record_counted;
   logic                   reply_valid;
   logic [63:0]            reply_word;
   logic                   reply_taken;
@@ -254,6 +255,7 @@ module sibuyan_scb #(
     .row_word_index     (row_word_index),
     .row_data           (row_data),
     .fail_count         (fail_count),
+    .record_counted     (record_counted),
     .reply_valid        (reply_valid),
     .reply_word         (reply_word),
     .reply_taken        (reply_taken),
@@ -517,6 +519,7 @@ module sibuyan_scb #(
     .credit_return (credit_return),
     .done_sent     (done_sent),
     .fail_count    (fail_count),
+    .record_counted(record_counted),
     .word_valid    (fail_word_valid),
     .word          (fail_word),
     .word_taken    (fail_word_taken),
