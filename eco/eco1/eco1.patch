diff --git a/constraints/shift.sdc b/constraints/shift.sdc
index 387e642..268f968 100644
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -2,10 +2,6 @@ set constraints_dir [file dirname [file normalize [info script]]]
 
 source $constraints_dir/shift/clk_core.sdc
 
-# scan_en is held high while the chains shift: every scan flop takes its scan
-# input and every clock gate is forced open through its test enable.
-set_case_analysis 1 [get_ports scan_en]
-
 # on-chip variation
 set_timing_derate -early 0.95 -cell_delay
 set_timing_derate -late 1.05 -cell_delay
diff --git a/constraints/shift/scan.sdc b/constraints/shift/scan.sdc
index df15049..40394e7 100644
--- a/constraints/shift/scan.sdc
+++ b/constraints/shift/scan.sdc
@@ -3,3 +3,9 @@ set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
 
 set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
 set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
+
+# scan_en is timed against the shift period alone, at its scan flops, clock
+# gates and memory gates, so it must settle one shift period before the edge
+# that uses it. Launch-off-shift at speed is not supported.
+set_input_delay {*}$outside -max 2000 [get_ports scan_en]
+set_input_delay {*}$outside -min 0 [get_ports scan_en]
diff --git a/design.json b/design.json
index 4572426..7fab6d8 100644
--- a/design.json
+++ b/design.json
@@ -43,7 +43,7 @@
       "+test=workload",
       "+test=stalls +seed=1",
       "+test=stalls +seed=2",
-      "+test=reset_packet",
+      "+test=reset_packet +cases=tests/cases/eco1",
       "+test=reset_record",
       "+test=reset_random +seed=3",
       "+test=start",
diff --git a/rtl/npd.sv b/rtl/npd.sv
index 0afe580..4dca320 100644
--- a/rtl/npd.sv
+++ b/rtl/npd.sv
@@ -239,6 +239,7 @@ module npd #(
 
     npd_weight_ram u_ram (
       .clk   (clk_core),
+      .scan_en (scan_en),
       .ce    (ram_ce),
       .we    (write_this),
       .addr  (ram_addr),
diff --git a/rtl/npd_act_ram.sv b/rtl/npd_act_ram.sv
index 6477e81..8a6e6a4 100644
--- a/rtl/npd_act_ram.sv
+++ b/rtl/npd_act_ram.sv
@@ -1,5 +1,6 @@
 module npd_act_ram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -7,10 +8,18 @@ module npd_act_ram (
   output logic [31:0] rdata
 );
 
+  // The macro is never selected while the chains shift, so a shift
+  // neither reads nor writes it.
+  logic ram_ce;
+  logic ram_we;
+
+  assign ram_ce = ce && !scan_en;
+  assign ram_we = we && !scan_en;
+
   fakeram7_256x32 u_ram (
     .clk     (clk),
-    .ce_in   (ce),
-    .we_in   (we),
+    .ce_in   (ram_ce),
+    .we_in   (ram_we),
     .addr_in (addr),
     .wd_in   (wdata),
     .rd_out  (rdata)
diff --git a/rtl/npd_weight_ram.sv b/rtl/npd_weight_ram.sv
index 198b3b1..127fe35 100644
--- a/rtl/npd_weight_ram.sv
+++ b/rtl/npd_weight_ram.sv
@@ -1,5 +1,6 @@
 module npd_weight_ram (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
   input  logic [5:0]   addr,
@@ -7,10 +8,18 @@ module npd_weight_ram (
   output logic [255:0] rdata
 );
 
+  // The macro is never selected while the chains shift, so a shift
+  // neither reads nor writes it.
+  logic ram_ce;
+  logic ram_we;
+
+  assign ram_ce = ce && !scan_en;
+  assign ram_we = we && !scan_en;
+
   fakeram7_64x256 u_ram (
     .clk     (clk),
-    .ce_in   (ce),
-    .we_in   (we),
+    .ce_in   (ram_ce),
+    .we_in   (ram_we),
     .addr_in (addr),
     .wd_in   (wdata),
     .rd_out  (rdata)
diff --git a/rtl/npd_window.sv b/rtl/npd_window.sv
index b79f4da..29b41a0 100644
--- a/rtl/npd_window.sv
+++ b/rtl/npd_window.sv
@@ -280,6 +280,7 @@ module npd_window #(
   for (genvar memory = 0; memory < 4; memory++) begin : g_ring
     npd_act_ram u_ram (
       .clk   (clk),
+      .scan_en (scan_en),
       .ce    (ram_ce[memory]),
       .we    (ram_we[memory]),
       .addr  (ram_addr[memory]),
diff --git a/tb/npd_tb.sv b/tb/npd_tb.sv
index fdad4b7..a3a3704 100644
--- a/tb/npd_tb.sv
+++ b/tb/npd_tb.sv
@@ -14,9 +14,11 @@ module npd_tb;
   localparam logic [7:0] OP_WAIT = 8'h21;
   localparam logic [7:0] OP_IDLE = 8'h22;
   localparam logic [7:0] OP_SEND_BOUND = 8'h23;
+  localparam logic [7:0] OP_RELOAD = 8'h24;
   localparam logic [7:0] OP_RESET = 8'h30;
   localparam logic [7:0] OP_RESET_RECORD = 8'h31;
   localparam logic [7:0] OP_RESET_RANDOM = 8'h32;
+  localparam logic [7:0] OP_SCAN = 8'h33;
   localparam logic [7:0] OP_READY = 8'h40;
   localparam logic [7:0] OP_FIGURE = 8'h50;
   localparam logic [7:0] OP_START = 8'hA5;
@@ -151,7 +153,17 @@ module npd_tb;
   int figure_last = 0;
   int figure_max = 0;
 
-  int unsigned rng_state [4];
+  bit scanning = 1'b0;
+  int scan_wait = 0;
+  int scan_left = 0;
+  int scan_reset_length = 4;
+  int scan_start = NEVER;
+  int scan_after = 0;
+  int scan_bursts = 0;
+  int scan_reloads = 0;
+  bit chains_seen = 1'b0;
+
+  int unsigned rng_state [5];
 
   // random numbers and program fields
 
@@ -176,6 +188,8 @@ module npd_tb;
       $display("FIGURE round_cycles %0d", figure_max);
     $display("npd_tb %s: %0d segments, %0d residual and %0d correction beats checked, %0d resets, %0d edges",
              test_name, segment_index + 1, res_checked, cor_checked, resets, edge_number);
+    if (scan_bursts > 0)
+      $display("npd_tb %s: %0d scan bursts, weights sent again after %0d", test_name, scan_bursts, scan_reloads);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -245,8 +259,53 @@ module npd_tb;
     end
   endtask
 
+  // scan bursts
+
+  // Only scan_out shows whether the chains exist. In the RTL it is tied low and the weights must survive
+  // the burst. With chains the shifted flops can write a weight word at the first capture edge, so the
+  // weights are sent again after the reset.
+  task automatic scan_step();
+    if (scanning && scan_out !== 8'h00)
+      chains_seen = 1'b1;
+    if (scan_wait > 0) begin
+      scan_wait--;
+      return;
+    end
+    if (scan_left > 0) begin
+      if (!scanning)
+        scan_start = edge_number;
+      scanning = 1'b1;
+      scan_left--;
+      return;
+    end
+
+    // the reset starts at the first edge with scan_en low
+    scanning = 1'b0;
+    scan_after = edge_number;
+    scan_bursts++;
+    if (chains_seen) begin
+      scan_reloads++;
+      $display("npd_tb %s: scan burst %0d at edges %0d to %0d moved scan_out, weights sent again after reset",
+               test_name, scan_bursts, scan_start, edge_number - 1);
+    end else begin
+      $display("npd_tb %s: scan burst %0d at edges %0d to %0d left scan_out at 0, weights kept through reset",
+               test_name, scan_bursts, scan_start, edge_number - 1);
+    end
+    start_reset(scan_reset_length, CUT_EXACT);
+  endtask
+
   // program
 
+  task automatic start_send(int first, int last, int limit);
+    sending = 1'b1;
+    presenting = 1'b0;
+    send_next = first;
+    send_last = last;
+    hold_limit = limit;
+    hold_cycles = 0;
+    busy = 1'b1;
+  endtask
+
   task automatic run_program();
     logic [63:0] word;
     logic [7:0] op;
@@ -255,7 +314,7 @@ module npd_tb;
 
     if (busy) begin
       case (busy_op)
-        OP_SEND, OP_SEND_BOUND: busy = sending;
+        OP_SEND, OP_SEND_BOUND, OP_RELOAD: busy = sending;
         OP_WAIT: busy = res_next < wait_res || cor_next < wait_cor;
         OP_IDLE: busy = edge_number < busy_until;
         OP_DONE: begin
@@ -266,6 +325,11 @@ module npd_tb;
           if (draining && edge_number >= busy_until)
             finish_run();
         end
+        OP_SCAN: begin
+          scan_step();
+          if (resetting)
+            return;
+        end
         OP_RESET_RECORD: begin
           if (!record_placed && (record_stream == 0 ? res_valid : cor_valid) === 1'b1)
             record_placed = 1'b1;
@@ -306,13 +370,21 @@ module npd_tb;
           cor_last = field(word, 1);
         end
         OP_SEND, OP_SEND_BOUND: begin
-          sending = 1'b1;
-          presenting = 1'b0;
-          send_next = field(word, 0);
-          send_last = field(word, 1);
-          hold_limit = op == OP_SEND_BOUND ? field(word, 2) : NEVER;
-          hold_cycles = 0;
+          start_send(field(word, 0), field(word, 1), op == OP_SEND_BOUND ? field(word, 2) : NEVER);
+        end
+        OP_RELOAD: begin
+          if (chains_seen)
+            start_send(field(word, 0), field(word, 1), field(word, 2));
+        end
+        OP_SCAN: begin
+          scan_left = field(word, 0);
+          scan_wait = field(word, 1);
+          scan_reset_length = field(word, 2);
+          chains_seen = 1'b0;
           busy = 1'b1;
+          scan_step();
+          if (resetting)
+            return;
         end
         OP_WAIT: begin
           wait_res = field(word, 0);
@@ -391,6 +463,18 @@ module npd_tb;
     bit exact_hold;
     exact_hold = resetting && reset_kind == CUT_EXACT && edge_number < reset_start + 2;
 
+    // scan
+    scan_en = scanning;
+    if (scanning) begin
+      scan_in = 8'(draw(4));
+      in_valid = 1'b0;
+      in_data = {draw(4), draw(4)};
+      res_ready = 1'b0;
+      cor_ready = 1'b0;
+      return;
+    end
+    scan_in = '0;
+
     // input
     if (resetting && edge_number >= reset_start + 2) begin
       // junk shaped as a round header, offered while the block is in reset
@@ -449,7 +533,8 @@ module npd_tb;
     in_transfer = in_valid && in_ready === 1'b1;
     res_transfer = res_valid === 1'b1 && res_ready;
     cor_transfer = cor_valid === 1'b1 && cor_ready;
-    judged = edge_number >= first_reset_edge + 2;
+    judged = edge_number >= first_reset_edge + 2
+             && !scanning && !(edge_number >= scan_start && edge_number <= scan_after + 1);
     quiet = edge_number >= reset_start + 1 && edge_number <= reset_end;
 
     if (judged) begin
@@ -572,7 +657,7 @@ module npd_tb;
       case_dir = "tests/cases";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
-    for (int k = 0; k < 4; k++)
+    for (int k = 0; k < 5; k++)
       rng_state[k] = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B) ^ (32'(k) << 24) ^ 32'h1;
     for (int k = 0; k < CMD_DEPTH; k++)
       cmd_mem[k] = '0;
