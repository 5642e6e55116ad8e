--- a/rtl/wbh_probe_arb.sv
+++ b/rtl/wbh_probe_arb.sv
@@ -21,8 +21,8 @@
     output logic        ev_probe
 );
 
-    // free credits needed to issue a probe; ECO A raises it to 12
-    localparam logic [7:0] PROBE_CREDIT_THRESHOLD = 8'd4;
+    // free credits needed to issue a probe (ECO A)
+    localparam logic [7:0] PROBE_CREDIT_THRESHOLD = 8'd12;
 
     logic ready;
     logic credits_enough;
--- a/model/wbh_model_pkg.sv
+++ b/model/wbh_model_pkg.sv
@@ -1,7 +1,7 @@
 package wbh_model_pkg;
 
-  // constants of the base revision
-  localparam int PROBE_CREDIT_THRESHOLD = 4;
+  // constants of the revision after ECO A
+  localparam int PROBE_CREDIT_THRESHOLD = 12;
   localparam bit RFO_SQUASHES = 1'b0;
 
   localparam int BANKS = 32;
--- a/tb/wbh_tb.sv
+++ b/tb/wbh_tb.sv
@@ -2316,7 +2316,7 @@
     case_end();
   endtask
 
-  // buffered path: four lines take the four credits, the fifth waits in the buffer
+  // buffered path: the lines at the threshold take its credits, one more waits in the buffer
   longint buffer_handoff_delay = 0;
 
   task automatic race_buffered(int kind, longint offset, bit read_check, output race_result_t result, output longint release_edge,
@@ -2330,18 +2330,19 @@
     int way;
     result = '{default: 0};
     release_edge = 0;
-    lower_credits(4);
+    lower_credits(PROBE_CREDIT_THRESHOLD);
     row = fresh_row();
-    columns = random_columns(5);
+    columns = random_columns(PROBE_CREDIT_THRESHOLD + 1);
     column = -1;
+    // every line is probed before the first return takes a credit
     for (int c = 0; c < COLUMNS; c++)
       if (columns[c]) begin
-        latency_override[{row, 7'(c)}] = 8;
+        latency_override[{row, 7'(c)}] = PROBE_CREDIT_THRESHOLD + 4;
         column = c;
       end
     waiting = {row, 7'(column)};
     line = waiting;
-    latency_override[waiting] = 16;
+    latency_override[waiting] = PROBE_CREDIT_THRESHOLD + 12;
     make_dirty(row, columns);
     settle();
     last_outcome.delete(waiting);
@@ -2496,6 +2497,34 @@
       fail("the row was not harvested once the threshold was reached");
     case_end();
 
+    // Credits below the threshold are reached from a channel reset, which returns the write queue's capacity,
+    // because no hand-off spends them while probes are held.
+    case_begin("below_threshold");
+    set_wq_capacity(4);
+    channel_reset();
+    wait_walk();
+    wait_credits(4);
+    row = fresh_row();
+    make_dirty(row, random_columns(8));
+    settle();
+    probes_before = count_probes;
+    notify(row);
+    for (int free = 4; free < PROBE_CREDIT_THRESHOLD; free++) begin
+      set_wq_capacity(free);
+      wait_credits(free);
+      core_cycles(60);
+      if (count_probes != probes_before)
+        fail($sformatf("%0d probes with %0d free credits", count_probes - probes_before, free));
+      ahb_read(REG_STATUS, value);
+      if (value[7:0] != 8'(free))
+        fail($sformatf("STATUS %h with %0d free credits", value, free));
+    end
+    set_wq_capacity(PROBE_CREDIT_THRESHOLD);
+    wait_quiet();
+    if (count_probes != probes_before + 8)
+      fail("the row was not harvested once the threshold was reached");
+    case_end();
+
     // lines keep coming back while the credits are withheld, then credits return one per cycle
     case_begin("R1_credit_burst");
     set_wq_capacity(64);
@@ -2883,7 +2912,7 @@
       settle();
       // the second row runs short of credits, so part of it goes through the buffer
       if (i == 1)
-        set_wq_capacity(8);
+        set_wq_capacity(PROBE_CREDIT_THRESHOLD + 4);
       notify(row);
       if (i == 1) begin
         core_cycles(30);
@@ -2943,7 +2972,7 @@
         row = fresh_row();
         make_dirty(row, random_columns(96));
         settle();
-        set_wq_capacity(4);
+        set_wq_capacity(PROBE_CREDIT_THRESHOLD);
         notify(row);
         core_cycles(60);
         wq_credit_gate = 1'b0;
@@ -3444,7 +3473,7 @@
     ready_mode = 1;
     response_min_latency = 1;
     response_max_latency = 2 + random_below(40);
-    set_wq_capacity(8 + random_below(56));
+    set_wq_capacity(PROBE_CREDIT_THRESHOLD + 4 + random_below(60 - PROBE_CREDIT_THRESHOLD));
     wq_drain_percent = 40 + random_below(60);
     inject_single_percent = 5;
     snoop_noise_percent = 10;
