diff -ruN a/rtl/dispatcher.sv b/rtl/dispatcher.sv
--- a/rtl/dispatcher.sv
+++ b/rtl/dispatcher.sv
@@ -13,6 +13,7 @@
   input  logic                ready_slot,
   output logic                view_slot,
   input  frame_record_t       view_record,
+  input  logic [1:0]          view_offset_code,
   input  logic                view_table_valid,
   input  logic [1:0]          view_table,
   input  logic [6:0]          view_table_entries,
@@ -141,7 +142,7 @@
         issue_pending = 1'b1;
         issue_memory  = item >= 9'd5;
         issue_last    = item == 9'(STAGE_WORDS + 4);
-        issue_word    = job_word(JOB_FRAME, view_record, 14'd0, 14'd0, item[2:0]);
+        issue_word    = job_word(JOB_FRAME, view_record, view_offset_code, 14'd0, 14'd0, item[2:0]);
       end
       default: ;
     endcase
diff -ruN a/rtl/frame_staging.sv b/rtl/frame_staging.sv
--- a/rtl/frame_staging.sv
+++ b/rtl/frame_staging.sv
@@ -12,6 +12,7 @@
   output logic                frame_slot,
   input  logic                frame_open,
   input  frame_record_t       frame_record,
+  input  logic [1:0]          frame_offset_code,
   input  logic                frame_commit,
   input  logic                frame_abort,
   output logic [1:0]          table_slot,
@@ -29,6 +30,7 @@
   output logic                ready_slot,
   input  logic                view_slot,
   output frame_record_t       view_record,
+  output logic [1:0]          view_offset_code,
   output logic                view_table_valid,
   output logic [1:0]          view_table,
   output logic [6:0]          view_table_entries,
@@ -61,6 +63,7 @@
 
   slot_state_t [1:0] slot_state;
   frame_record_t slot_record [2];
+  logic [1:0]    slot_offset [2];               // min-sum offset XOR 1
   logic [1:0][1:0] slot_table;
   logic [1:0]    slot_table_valid;
   logic          filling_slot;
@@ -180,12 +183,26 @@
       value <= frame_record;
 
     assign slot_record[s] = value;
+
+    // Unlike the record, the offset has a reset, so that it holds the reset
+    // offset's zeros from reset on.
+    logic [1:0] offset;
+
+    always_ff @(posedge record_clock or negedge rst_n) begin
+      if (!rst_n)
+        offset <= '0;
+      else
+        offset <= frame_offset_code;
+    end
+
+    assign slot_offset[s] = offset;
   end
 
   assign ready      = (slot_state[0] == SLOT_READY) || (slot_state[1] == SLOT_READY);
   assign ready_slot = (slot_state[oldest] == SLOT_READY) ? oldest : ~oldest;
 
   assign view_record        = slot_record[view_slot];
+  assign view_offset_code   = slot_offset[view_slot];
   assign view_table         = slot_table[view_slot];
   assign view_table_valid   = slot_table_valid[view_slot];
   assign view_table_entries = table_length[slot_table[view_slot]];
diff -ruN a/rtl/ldpc_core.sv b/rtl/ldpc_core.sv
--- a/rtl/ldpc_core.sv
+++ b/rtl/ldpc_core.sv
@@ -109,6 +109,7 @@
   // DECODE ENGINE
   logic         engine_start;
   logic [5:0]   engine_iter_cap;
+  logic [1:0]   engine_offset_code;
   logic         engine_select;
   /* verilator lint_off UNUSEDSIGNAL */
   logic         engine_busy;          // the select is registered from start and done
@@ -133,6 +134,7 @@
     .test_mode  (test_mode),
     .start      (engine_start),
     .iter_cap   (engine_iter_cap),
+    .offset_code (engine_offset_code),
     .busy       (engine_busy),
     .done       (engine_done),
     .success    (engine_success),
@@ -222,6 +224,7 @@
     .magnitude         (magnitude),
     .engine_start      (engine_start),
     .engine_iter_cap   (engine_iter_cap),
+    .engine_offset_code (engine_offset_code),
     .engine_select     (engine_select),
     .engine_done       (engine_done),
     .engine_success    (engine_success),
diff -ruN a/rtl/ldpc_decoder.sv b/rtl/ldpc_decoder.sv
--- a/rtl/ldpc_decoder.sv
+++ b/rtl/ldpc_decoder.sv
@@ -8,6 +8,7 @@
   // job control
   input  logic               start,
   input  logic [5:0]         iter_cap,
+  input  logic [1:0]         offset_code,         // min-sum offset XOR 1
   output logic               busy,
   output logic               done,
   output logic               success,
@@ -290,6 +291,7 @@
   for (genvar i = 0; i < LANES; i++) begin : g_lane
     ldpc_lane u_lane (
       .clk              (clk),
+      .offset_code      (offset_code),
       .capture          (read_stage[3]),
       .rotated          (rotated[8*i+:8]),
       .subtract         (read_stage[4]),
diff -ruN a/rtl/ldpc_lane.sv b/rtl/ldpc_lane.sv
--- a/rtl/ldpc_lane.sv
+++ b/rtl/ldpc_lane.sv
@@ -1,6 +1,7 @@
 // Check-node arithmetic of one row lane: forward compare-select and message and posterior update.
 module ldpc_lane (
   input  logic       clk,
+  input  logic [1:0] offset_code,        // min-sum offset XOR 1, from the job register
   // extrinsic
   input  logic       capture,
   input  logic [7:0] rotated,            // posterior of this row's edge, from the forward rotator
@@ -66,24 +67,39 @@
     end
   end
 
-  // Candidate magnitude min(max(|Q| - 1, 0), 7). Comparing these instead of |Q|
-  // gives the same messages, ties included, because the clip is monotonic.
+  // The lane keeps its own copy of the offset, so that the job register's
+  // fan-out across the lanes ends in a register and not in the candidate path.
+  // The job register changes only while the engine is idle.
+  logic [1:0] offset_copy;
+  logic [1:0] offset;
+
+  always_ff @(posedge clk)
+    offset_copy <= offset_code;
+
+  assign offset = offset_copy ^ 2'b01;
+
+  // Candidate magnitude min(max(|Q| - offset, 0), 7). Comparing these instead of
+  // |Q| gives the same messages, ties included, because the clip is monotonic.
+  // Every |Q| of 16 or more saturates. Below that, the low four bits are
+  // clipped for each of the five values that offset - sign can take, and the
+  // offset and sign choose one at the end, which keeps the subtraction short.
   logic [6:0] ones_magnitude;            // |Q| - 1 for negative Q, |Q| otherwise
+  logic [2:0] choice;                    // offset + 1 - sign
+  logic [2:0] clipped [5];
   logic [2:0] candidate;
 
   assign ones_magnitude = extrinsic[7] ? ~extrinsic[6:0] : extrinsic[6:0];
+  assign choice         = {1'b0, offset} + 3'd1 - {2'b00, extrinsic[7]};
 
-  always_comb begin
-    if (|ones_magnitude[6:3])
-      candidate = 3'd7;
-    else if (extrinsic[7])
-      candidate = ones_magnitude[2:0];
-    else if (ones_magnitude[2:0] == 3'd0)
-      candidate = 3'd0;
-    else
-      candidate = ones_magnitude[2:0] - 3'd1;
+  for (genvar k = 0; k < 5; k++) begin : g_clip
+    logic [5:0] reduced;
+
+    assign reduced    = {2'b00, ones_magnitude[3:0]} + 6'd1 - 6'(k);
+    assign clipped[k] = reduced[5] ? 3'd0 : (|reduced[4:3] ? 3'd7 : reduced[2:0]);
   end
 
+  assign candidate = |ones_magnitude[6:4] ? 3'd7 : clipped[choice];
+
   // COMPARE-SELECT
   logic [2:0] min1;
   logic [2:0] min2;
diff -ruN a/rtl/ldpc_load_control.sv b/rtl/ldpc_load_control.sv
--- a/rtl/ldpc_load_control.sv
+++ b/rtl/ldpc_load_control.sv
@@ -48,6 +48,7 @@
   // engine
   output logic         engine_start,
   output logic [5:0]   engine_iter_cap,
+  output logic [1:0]   engine_offset_code,   // min-sum offset XOR 1
   output logic         engine_select,
   input  logic         engine_done,
   input  logic         engine_success,
@@ -526,6 +527,24 @@
 
   assign engine_iter_cap = iter_cap;
 
+  // MIN-SUM OFFSET
+  // Frame and reveal jobs carry the offset XOR 1, so a reset or a header
+  // with zeros there means offset 1. Table jobs leave it as it is.
+  logic [1:0] offset_code;
+  logic       offset_load;
+
+  assign offset_load = (state == S_IDLE) && !bist_request && head_valid
+                       && ((head_data[31:28] == JOB_FRAME) || (head_data[31:28] == JOB_REVEAL));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      offset_code <= 2'd0;
+    else if (offset_load)
+      offset_code <= head_data[8:7];
+  end
+
+  assign engine_offset_code = offset_code;
+
   // U_CTRL WRITES
   logic [31:0] bit_mask;
 
diff -ruN a/rtl/packet_parser.sv b/rtl/packet_parser.sv
--- a/rtl/packet_parser.sv
+++ b/rtl/packet_parser.sv
@@ -26,12 +26,14 @@
   input  logic [3:0]          reveal_rounds,
   input  logic [13:0]         reveal_block,
   input  logic [15:0]         reveal_timeout,
+  input  logic [1:0]          offset_code,
 
   // staging
   input  logic                frame_slot_free,
   input  logic                frame_slot,
   output logic                frame_open,
   output frame_record_t       frame_record,
+  output logic [1:0]          frame_offset_code,
   output logic                frame_commit,
   output logic                frame_abort,
   input  logic [1:0]          table_slot,
@@ -55,6 +57,7 @@
   output logic                reveal_done,
   output logic                reveal_unmatched,
   input  frame_record_t       reveal_record,
+  input  logic [1:0]          reveal_offset_code,
   input  logic [13:0]         reveal_old,
   input  logic [13:0]         reveal_total,
 
@@ -161,6 +164,8 @@
     frame_record.timeout   = reveal_timeout;
   end
 
+  assign frame_offset_code = offset_code;
+
   assign reveal_tag   = header_tag;
   assign reveal_round = word_data[51:48];
   assign reveal_count = word_data[47:34];
@@ -287,7 +292,8 @@
 
       S_REVEAL_HEAD: begin
         forward_valid = 1'b1;
-        forward_data  = job_word(JOB_REVEAL, reveal_record, reveal_old, reveal_total, head_index);
+        forward_data  = job_word(JOB_REVEAL, reveal_record, reveal_offset_code, reveal_old, reveal_total,
+                                 head_index);
         forward_last  = 1'b0;
       end
 
diff -ruN a/rtl/recon_controller.sv b/rtl/recon_controller.sv
--- a/rtl/recon_controller.sv
+++ b/rtl/recon_controller.sv
@@ -20,6 +20,7 @@
   output logic [3:0]          reveal_rounds,
   output logic [13:0]         reveal_block,
   output logic [15:0]         reveal_timeout,
+  output logic [1:0]          offset_code,     // min-sum offset XOR 1
 
   // parser
   input  logic                parser_event_valid,
@@ -37,6 +38,7 @@
   input  logic                reveal_unmatched,
   input  logic [1:0]          forward_core,
   output frame_record_t       reveal_record,
+  output logic [1:0]          reveal_offset_code,
   output logic [13:0]         reveal_old,
   output logic [13:0]         reveal_total,
   output logic                input_enable,
@@ -47,6 +49,7 @@
   input  logic                assign_valid,
   input  logic [1:0]          assign_core,
   input  frame_record_t       assign_record,
+  input  logic [1:0]          assign_offset_code,
   input  logic                dispatched,
   input  logic                dispatch_event_valid,
   input  logic [7:0]          dispatch_event_tag,
@@ -82,6 +85,7 @@
   logic [3:0]  rounds_register;
   logic [13:0] block_register;
   logic [15:0] timeout_register;
+  logic [1:0]  offset_register;         // min-sum offset XOR 1
   logic [14:0] config_sum;
 
   assign config_sum = {1'b0, config_value[27:14]} + {1'b0, config_value[13:0]};
@@ -99,6 +103,8 @@
                    || (config_value[13:0] > FRAME_BITS);
     else if (config_address == 8'h43)
       config_bad = (config_value[34:16] != '0) || (config_value[15:0] == 16'd0);
+    else if (config_address == 8'h44)
+      config_bad = config_value[34:2] != '0;
   end
 
   logic config_write;
@@ -163,6 +169,21 @@
   assign reveal_block   = block_register;
   assign reveal_timeout = timeout_register;
 
+  // The offset is held as offset XOR 1, so that its reset value of 1 is
+  // carried as zeros.
+  logic offset_write;
+
+  assign offset_write = config_write && config_address == 8'h44;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      offset_register <= '0;
+    else if (offset_write)
+      offset_register <= config_value[1:0] ^ 2'b01;
+  end
+
+  assign offset_code = offset_register;
+
   // CORE RECORDS
   typedef enum logic [2:0] {
     C_FREE,
@@ -174,6 +195,7 @@
 
   core_state_t [3:0]      core_state;
   frame_record_t          record [4];
+  logic [1:0]             record_offset [4];   // min-sum offset XOR 1
   logic [3:0][13:0]       revealed_old;
   logic [3:0][13:0]       revealed;
   logic [3:0][13:0]       next_start;
@@ -211,9 +233,10 @@
     end
   end
 
-  assign reveal_record = record[forward_core];
-  assign reveal_old    = revealed_old[forward_core];
-  assign reveal_total  = revealed[forward_core];
+  assign reveal_record      = record[forward_core];
+  assign reveal_offset_code = record_offset[forward_core];
+  assign reveal_old         = revealed_old[forward_core];
+  assign reveal_total       = revealed[forward_core];
 
   // RESULT DECISION
   // The arbiter's event is registered first, which keeps its round-robin
@@ -550,6 +573,19 @@
       value <= assign_record;
 
     assign record[i] = value;
+
+    // Unlike the record, the offset has a reset, so that it holds the reset
+    // offset's zeros from reset on.
+    logic [1:0] offset;
+
+    always_ff @(posedge record_clock or negedge rst_n) begin
+      if (!rst_n)
+        offset <= '0;
+      else
+        offset <= assign_offset_code;
+    end
+
+    assign record_offset[i] = offset;
   end
 
   always_comb begin
diff -ruN a/rtl/seashore_ldpc.sv b/rtl/seashore_ldpc.sv
--- a/rtl/seashore_ldpc.sv
+++ b/rtl/seashore_ldpc.sv
@@ -159,10 +159,12 @@
   logic [3:0]          reveal_rounds;
   logic [13:0]         reveal_block;
   logic [15:0]         reveal_timeout;
+  logic [1:0]          offset_code;          // min-sum offset XOR 1
   logic                frame_slot_free;
   logic                frame_slot;
   logic                frame_open;
   frame_record_t       frame_record;
+  logic [1:0]          frame_offset_code;
   logic                frame_commit;
   logic                frame_abort;
   logic [1:0]          table_slot;
@@ -184,6 +186,7 @@
   logic                reveal_done;
   logic                reveal_unmatched;
   frame_record_t       reveal_record;
+  logic [1:0]          reveal_offset_code;
   logic [13:0]         reveal_old;
   logic [13:0]         reveal_total;
   logic                forward_valid;
@@ -221,10 +224,12 @@
     .reveal_rounds     (reveal_rounds),
     .reveal_block      (reveal_block),
     .reveal_timeout    (reveal_timeout),
+    .offset_code       (offset_code),
     .frame_slot_free   (frame_slot_free),
     .frame_slot        (frame_slot),
     .frame_open        (frame_open),
     .frame_record      (frame_record),
+    .frame_offset_code (frame_offset_code),
     .frame_commit      (frame_commit),
     .frame_abort       (frame_abort),
     .table_slot        (table_slot),
@@ -245,7 +250,8 @@
     .reveal_poison     (reveal_poison),
     .reveal_done       (reveal_done),
     .reveal_unmatched  (reveal_unmatched),
-    .reveal_record     (reveal_record),
+    .reveal_record      (reveal_record),
+    .reveal_offset_code (reveal_offset_code),
     .reveal_old        (reveal_old),
     .reveal_total      (reveal_total),
     .forward_valid     (forward_valid),
@@ -265,6 +271,7 @@
   logic                staged_slot;
   logic                view_slot;
   frame_record_t       view_record;
+  logic [1:0]          view_offset_code;
   logic                view_table_valid;
   logic [1:0]          view_table;
   logic [6:0]          view_table_entries;
@@ -294,6 +301,7 @@
     .frame_slot         (frame_slot),
     .frame_open         (frame_open),
     .frame_record       (frame_record),
+    .frame_offset_code  (frame_offset_code),
     .frame_commit       (frame_commit),
     .frame_abort        (frame_abort),
     .table_slot         (table_slot),
@@ -309,6 +317,7 @@
     .ready_slot         (staged_slot),
     .view_slot          (view_slot),
     .view_record        (view_record),
+    .view_offset_code   (view_offset_code),
     .view_table_valid   (view_table_valid),
     .view_table         (view_table),
     .view_table_entries (view_table_entries),
@@ -393,6 +402,7 @@
     .ready_slot         (staged_slot),
     .view_slot          (view_slot),
     .view_record        (view_record),
+    .view_offset_code   (view_offset_code),
     .view_table_valid   (view_table_valid),
     .view_table         (view_table),
     .view_table_entries (view_table_entries),
@@ -454,6 +464,7 @@
     .reveal_rounds        (reveal_rounds),
     .reveal_block         (reveal_block),
     .reveal_timeout       (reveal_timeout),
+    .offset_code          (offset_code),
     .parser_event_valid   (parser_event_valid),
     .parser_event_code    (parser_event_code),
     .parser_event_tag     (parser_event_tag),
@@ -469,6 +480,7 @@
     .reveal_unmatched     (reveal_unmatched),
     .forward_core         (forward_core),
     .reveal_record        (reveal_record),
+    .reveal_offset_code   (reveal_offset_code),
     .reveal_old           (reveal_old),
     .reveal_total         (reveal_total),
     .input_enable         (input_enable),
@@ -477,6 +489,7 @@
     .assign_valid         (assign_valid),
     .assign_core          (assign_core),
     .assign_record        (view_record),
+    .assign_offset_code   (view_offset_code),
     .dispatched           (dispatched),
     .dispatch_event_valid (dispatch_event_valid),
     .dispatch_event_tag   (dispatch_event_tag),
diff -ruN a/rtl/seashore_pkg.sv b/rtl/seashore_pkg.sv
--- a/rtl/seashore_pkg.sv
+++ b/rtl/seashore_pkg.sv
@@ -55,11 +55,12 @@
   // Job header words shared by frame and reveal jobs.
   /* verilator lint_off UNUSEDSIGNAL */
   function automatic logic [31:0] job_word(input logic [3:0] job, input frame_record_t record,
+                                           input logic [1:0] offset_code,
                                            input logic [13:0] revealed_old,
                                            input logic [13:0] revealed,
                                            input logic [2:0] index);
     case (index)
-      3'd0:    return {job, record.tag, record.cap, 7'd0, record.magnitude};
+      3'd0:    return {job, record.tag, record.cap, 5'd0, offset_code, record.magnitude};
       3'd1:    return {4'd0, record.shortened, record.punctured};
       3'd2:    return {4'd0, revealed_old, revealed};
       3'd3:    return {4'd0, record.b, record.a};
