diff -ruN a/tests/unit/ldpc_decoder_tb.sv b/tests/unit/ldpc_decoder_tb.sv
--- a/tests/unit/ldpc_decoder_tb.sv
+++ b/tests/unit/ldpc_decoder_tb.sv
@@ -16,6 +16,7 @@
   // ENGINE
   logic              start;
   logic [5:0]        iter_cap;
+  logic [1:0]        offset_code;          // min-sum offset XOR 1
   logic              busy;
   logic              done;
   logic              success;
@@ -42,6 +43,7 @@
     .test_mode  (1'b0),
     .start      (start),
     .iter_cap   (iter_cap),
+    .offset_code (offset_code),
     .busy       (busy),
     .done       (done),
     .success    (success),
@@ -205,6 +207,7 @@
   int        message [64][384];
   bit        reference_success;
   int        reference_iterations;
+  int        offset;
 
   function automatic int saturate(int value);
     if (value > 127)
@@ -215,11 +218,11 @@
   endfunction
 
   function automatic int clip_magnitude(int value);
-    if (value - 1 < 0)
+    if (value - offset < 0)
       return 0;
-    if (value - 1 > 7)
+    if (value - offset > 7)
       return 7;
-    return value - 1;
+    return value - offset;
   endfunction
 
   task automatic reference_decode(input int cap);
@@ -525,6 +528,13 @@
     end
   endtask
 
+  // The engine's lanes copy the offset one cycle after the input, long before a
+  // job can start.
+  task automatic set_offset(input int value);
+    offset      = value;
+    offset_code <= 2'(value ^ 1);
+  endtask
+
   task automatic decode_and_check(input string name, input int cap, input bit scramble);
     load_memories(scramble);
     run_job(cap);
@@ -548,6 +558,7 @@
     rst_n    = 1'b0;
     start    = 1'b0;
     iter_cap = 6'd1;
+    set_offset(1);
     bench_idle();
     repeat (4) @(posedge clk);
     rst_n = 1'b1;
@@ -573,6 +584,15 @@
     make_frame(10, 1'b1, 1'b0, 3);
     decode_and_check("code table, 1% errors", 20, 1'b0);
 
+    // every offset, with and without stale messages in memory
+    for (int value = 0; value < 4; value++) begin
+      set_offset(value);
+      make_frame(10, 1'b1, 1'b0, 2 + value);
+      decode_and_check($sformatf("code table, 1%% errors, magnitude %0d, offset %0d", 2 + value, value),
+                       20, 1'(value));
+    end
+    set_offset(1);
+
     // every layer's first edge waits for the previous layer's last write
     degrees = '{11, 11, 11, 11, 10, 10};
     make_table(degrees, 1'b1);
