diff --git a/design.json b/design.json
index 483249f..cb68822 100644
--- a/design.json
+++ b/design.json
@@ -45,12 +45,12 @@
       "+test=stalls +seed=2",
       "+test=reset_packet +cases=tests/cases/eco1",
       "+test=reset_record",
-      "+test=reset_random +seed=3",
-      "+test=start",
+      "+test=reset_random,eco2/enable_reset +seed=3",
+      "+test=start,eco2/enable_start",
       "+test=extremes",
       "+test=config",
       "+test=packets",
-      "+test=flush",
+      "+test=flush,eco2/enable_write",
       "+test=long"
     ]
   },
diff --git a/rtl/npd.sv b/rtl/npd.sv
index 4dca320..6b9ccc5 100644
--- a/rtl/npd.sv
+++ b/rtl/npd.sv
@@ -67,6 +67,7 @@ module npd #(
   logic [1:0][3:0]       l1_shift;
   logic [1:0][3:0]       l2_shift;
   logic [1:0][39:0]      site_mask;
+  logic                  decision_en;
 
   logic        iss_valid;
   logic [1:0]  iss_kind;
@@ -155,7 +156,8 @@ module npd #(
     .thresh(thresh),
     .l1_shift(l1_shift),
     .l2_shift(l2_shift),
-    .site_mask(site_mask)
+    .site_mask(site_mask),
+    .decision_en(decision_en)
   );
 
   npd_sequencer #(.LANES(LANES)) u_sequencer (
@@ -288,6 +290,7 @@ module npd #(
     .center_z(center_z),
     .site_mask(site_mask),
     .thresh(thresh),
+    .decision_en(decision_en),
     .logit_valid(logit_valid),
     .logit_grid(logit_grid),
     .logit_site(logit_site),
diff --git a/rtl/npd_config.sv b/rtl/npd_config.sv
index 35a7b6d..e385eba 100644
--- a/rtl/npd_config.sv
+++ b/rtl/npd_config.sv
@@ -13,7 +13,8 @@ module npd_config (
   output logic [1:0][1:0][15:0]   thresh,
   output logic [1:0][3:0]         l1_shift,
   output logic [1:0][3:0]         l2_shift,
-  output logic [1:0][39:0]        site_mask
+  output logic [1:0][39:0]        site_mask,
+  output logic                    decision_en
 );
 
   localparam logic [4:0] OFFSET_L1_BIAS = 5'h00;
@@ -23,6 +24,7 @@ module npd_config (
   localparam logic [4:0] OFFSET_L1_SHIFT = 5'h14;
   localparam logic [4:0] OFFSET_L2_SHIFT = 5'h15;
   localparam logic [4:0] OFFSET_SITE_MASK = 5'h16;
+  localparam logic [5:0] ADDR_ENABLE = {1'b1, OFFSET_THRESH + 5'd1};
 
   logic                           config_clk;
   logic                           grid;
@@ -108,4 +110,16 @@ module npd_config (
     end
   end
 
+  // decision enable
+  // It runs on the free-running clock with the write strobe in its next
+  // state, because the spare flop that holds it in the layout hangs on an
+  // ungated leaf of the tree.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      decision_en <= 1'b0;
+    end else if (reg_we && reg_addr == ADDR_ENABLE) begin
+      decision_en <= 1'b1;
+    end
+  end
+
 endmodule
diff --git a/rtl/npd_decision.sv b/rtl/npd_decision.sv
index 60cef0b..376f0c5 100644
--- a/rtl/npd_decision.sv
+++ b/rtl/npd_decision.sv
@@ -12,6 +12,7 @@ module npd_decision (
 
   input  logic [1:0][39:0]      site_mask,
   input  logic [1:0][1:0][15:0] thresh,
+  input  logic                  decision_en,
 
   input  logic                  logit_valid,
   input  logic                  logit_grid,
@@ -68,7 +69,8 @@ module npd_decision (
   assign flip_threshold = {grid_thresh[0][15], grid_thresh[0]};
   assign fault_threshold = {grid_thresh[1][15], grid_thresh[1]};
 
-  assign decide = logit_valid && center_valid && !site_masked;
+  // the enable gates decide alone, so records of disabled centers still leave
+  assign decide = logit_valid && center_valid && decision_en && !site_masked;
   assign flip_decision = decide && logit_flip >= flip_threshold;
   assign fault_decision = decide && logit_fault >= fault_threshold;
 
diff --git a/tb/npd_tb.sv b/tb/npd_tb.sv
index a3a3704..18555f4 100644
--- a/tb/npd_tb.sv
+++ b/tb/npd_tb.sv
@@ -21,12 +21,16 @@ module npd_tb;
   localparam logic [7:0] OP_SCAN = 8'h33;
   localparam logic [7:0] OP_READY = 8'h40;
   localparam logic [7:0] OP_FIGURE = 8'h50;
+  localparam logic [7:0] OP_TIMING = 8'h60;
   localparam logic [7:0] OP_START = 8'hA5;
 
   localparam int ALWAYS = 0;
   localparam int RANDOM = 1;
   localparam int HELD = 2;
 
+  localparam int TIMING_RECORD = 1;
+  localparam int TIMING_COMPARE = 2;
+
   localparam int CUT_EXACT = 0;
   localparam int CUT_RANDOM = 1;
 
@@ -78,6 +82,8 @@ module npd_tb;
 
   string test_name;
   string case_dir;
+  string case_names [$];
+  int case_index = 0;
   int unsigned seed;
   real period_ns;
 
@@ -163,6 +169,15 @@ module npd_tb;
   int scan_reloads = 0;
   bit chains_seen = 1'b0;
 
+  int segment_edge = 0;
+  int timing_mode = 0;
+  int timing_res [RES_DEPTH];
+  int timing_cor [COR_DEPTH];
+  int timing_res_count = 0;
+  int timing_cor_count = 0;
+  int twin_res = 0;
+  int twin_cor = 0;
+
   int unsigned rng_state [5];
 
   // random numbers and program fields
@@ -207,6 +222,74 @@ module npd_tb;
       finish_run();
   endtask
 
+  // cases of the run
+
+  // +test takes a comma-separated list of cases, run one after the other with a reset between them
+  function automatic void split_cases(string text);
+    int start;
+    start = 0;
+    for (int k = 0; k <= text.len(); k++) begin
+      if (k == text.len() || text.getc(k) == ",") begin
+        if (k > start)
+          case_names.push_back(text.substr(start, k - 1));
+        start = k + 1;
+      end
+    end
+  endfunction
+
+  task automatic load_case(string name);
+    for (int k = 0; k < CMD_DEPTH; k++)
+      cmd_mem[k] = '0;
+    $readmemh({case_dir, "/", name, "_in.hex"}, in_mem);
+    $readmemh({case_dir, "/", name, "_res.hex"}, res_mem);
+    $readmemh({case_dir, "/", name, "_cor.hex"}, cor_mem);
+    $readmemh({case_dir, "/", name, "_cmd.hex"}, cmd_mem);
+    if (cmd_mem[0][63:56] != OP_START) begin
+      $display("ERROR %s: no program %s in %s", test_name, name, case_dir);
+      $display("BENCH FAIL");
+      $finish;
+    end
+    command_count = field(cmd_mem[0], 0);
+    if (command_count > CMD_DEPTH) begin
+      $display("ERROR %s: program %s of %0d steps is longer than %0d", test_name, name, command_count, CMD_DEPTH);
+      $display("BENCH FAIL");
+      $finish;
+    end
+    pc = 1;
+  endtask
+
+  // record timing against a recorded segment
+
+  task automatic close_timing();
+    if (timing_mode == TIMING_COMPARE && (twin_res != timing_res_count || twin_cor != timing_cor_count))
+      fail($sformatf("%0d residual and %0d correction beats left, against %0d and %0d in the recorded segment",
+                     twin_res, twin_cor, timing_res_count, timing_cor_count));
+    timing_mode = 0;
+  endtask
+
+  task automatic time_beat(bit correction);
+    int offset;
+    offset = edge_number - segment_edge;
+    if (timing_mode == TIMING_RECORD) begin
+      if (correction)
+        timing_cor[timing_cor_count++] = offset;
+      else
+        timing_res[timing_res_count++] = offset;
+    end else if (timing_mode == TIMING_COMPARE) begin
+      if (correction) begin
+        if (twin_cor >= timing_cor_count || timing_cor[twin_cor] != offset)
+          fail($sformatf("correction beat %0d left at edge %0d of its segment, against %0d in the recorded segment",
+                         twin_cor, offset, twin_cor < timing_cor_count ? timing_cor[twin_cor] : -1));
+        twin_cor++;
+      end else begin
+        if (twin_res >= timing_res_count || timing_res[twin_res] != offset)
+          fail($sformatf("residual beat %0d left at edge %0d of its segment, against %0d in the recorded segment",
+                         twin_res, offset, twin_res < timing_res_count ? timing_res[twin_res] : -1));
+        twin_res++;
+      end
+    end
+  endtask
+
   function automatic bit in_window(int e);
     return e >= reset_start + 2 && e <= reset_end;
   endfunction
@@ -322,8 +405,17 @@ module npd_tb;
             draining = 1'b1;
             busy_until = edge_number + DRAIN_CYCLES;
           end
-          if (draining && edge_number >= busy_until)
+          if (draining && edge_number >= busy_until) begin
+            close_timing();
+            if (case_index + 1 < case_names.size()) begin
+              case_index++;
+              load_case(case_names[case_index]);
+              draining = 1'b0;
+              start_reset(INITIAL_RESET, CUT_EXACT);
+              return;
+            end
             finish_run();
+          end
         end
         OP_SCAN: begin
           scan_step();
@@ -359,6 +451,8 @@ module npd_tb;
       pc++;
       case (op)
         OP_SEGMENT_RES: begin
+          close_timing();
+          segment_edge = edge_number;
           segment_index++;
           res_first = field(word, 0);
           res_next = res_first;
@@ -423,6 +517,15 @@ module npd_tb;
           figure_rounds = 0;
           figure_max = 0;
         end
+        OP_TIMING: begin
+          timing_mode = field(word, 0);
+          if (timing_mode == TIMING_RECORD) begin
+            timing_res_count = 0;
+            timing_cor_count = 0;
+          end
+          twin_res = 0;
+          twin_cor = 0;
+        end
         OP_DONE: begin
           res_mode = ALWAYS;
           cor_mode = ALWAYS;
@@ -567,6 +670,7 @@ module npd_tb;
           res_next++;
           res_checked++;
           progress_edge = edge_number;
+          time_beat(1'b0);
         end
         if (cor_transfer) begin
           if (cor_next >= cor_last)
@@ -577,6 +681,7 @@ module npd_tb;
           cor_next++;
           cor_checked++;
           progress_edge = edge_number;
+          time_beat(1'b1);
         end
         if (busy && busy_op == OP_RESET_RECORD && record_placed)
           if ((record_stream == 0 && res_transfer) || (record_stream == 1 && cor_transfer))
@@ -659,24 +764,13 @@ module npd_tb;
       seed = 1;
     for (int k = 0; k < 5; k++)
       rng_state[k] = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B) ^ (32'(k) << 24) ^ 32'h1;
-    for (int k = 0; k < CMD_DEPTH; k++)
-      cmd_mem[k] = '0;
-
-    $readmemh({case_dir, "/", test_name, "_in.hex"}, in_mem);
-    $readmemh({case_dir, "/", test_name, "_res.hex"}, res_mem);
-    $readmemh({case_dir, "/", test_name, "_cor.hex"}, cor_mem);
-    $readmemh({case_dir, "/", test_name, "_cmd.hex"}, cmd_mem);
-    if (cmd_mem[0][63:56] != OP_START) begin
-      $display("ERROR %s: no program in %s", test_name, case_dir);
-      $display("BENCH FAIL");
-      $finish;
-    end
-    command_count = field(cmd_mem[0], 0);
-    if (command_count > CMD_DEPTH) begin
-      $display("ERROR %s: program of %0d steps is longer than %0d", test_name, command_count, CMD_DEPTH);
+    split_cases(test_name);
+    if (case_names.size() == 0) begin
+      $display("ERROR: no case named in +test");
       $display("BENCH FAIL");
       $finish;
     end
+    load_case(case_names[0]);
 
     // first reset from power-up, driven for the first edge at time zero
     first_reset_edge = 1;
