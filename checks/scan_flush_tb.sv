`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int DEPTH = 1 << 16;
  localparam int ERROR_LIMIT = 5;

  // scan_in stays unknown until the pattern starts, so that the edge before
  // the first bit loads no known value
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #2.5 clk = !clk;

  npd dut (
    .clk_core(clk),
    .rst_core_n(1'b1),
    .in_valid(1'b0),
    .in_data(64'd0),
    .in_ready(),
    .res_valid(),
    .res_data(),
    .res_ready(1'b0),
    .cor_valid(),
    .cor_data(),
    .cor_ready(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int inverting [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];
  logic [CHAINS-1:0] pattern [DEPTH];
  integer seed;
  int value;
  int count;
  int longest;
  int edges;
  int failed;

  // SRAM probes, only with +idle_memories
  bit idle_memories;
  int idle_failures;
  event report_memories;

  // After edge e the last flop of a chain of n holds the bit presented
  // before edge e - n + 1, and nothing known before that.
  task automatic check(input int edge_index);
    int source;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      source = edge_index - length[chain] + 1;
      if (source < 0) begin
        if (scan_out[chain] !== 1'bx) begin
          errors[chain]++;
          if (errors[chain] <= ERROR_LIMIT) begin
            $display("FAIL chain %0d: scan_out is %b after edge %0d, before the chain of %0d is full",
                     chain, scan_out[chain], edge_index, length[chain]);
          end
        end
      end else begin
        expected = pattern[source][chain] ^ 1'(inverting[chain] % 2);
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= ERROR_LIMIT) begin
            $display("FAIL chain %0d: scan_out is %b after edge %0d, expected %b (bit %0d)",
                     chain, scan_out[chain], edge_index, expected, source);
          end
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    idle_memories = $test$plusargs("idle_memories");
    idle_failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)
          || !$value$plusargs($sformatf("inverting%0d=%%d", chain), count)
          || value < 1) begin
        $display("FAIL no length or inversion count for chain %0d", chain);
        $display("SCAN FLUSH FAIL");
        $finish;
      end
      length[chain] = value;
      inverting[chain] = count;
      longest = length[chain] > longest ? length[chain] : longest;
      compared[chain] = 0;
      errors[chain] = 0;
    end

    // every chain compares more bits than the longest chain holds
    edges = 2 * longest + MARGIN;
    if (edges > DEPTH) begin
      $display("FAIL chains of %0d flops exceed the pattern depth", longest);
      $display("SCAN FLUSH FAIL");
      $finish;
    end
    for (int index = 0; index < edges; index++) begin
      pattern[index] = CHAINS'($random(seed));
    end

    for (int index = 0; index < edges; index++) begin
      @(negedge clk);
      if (index > 0) check(index - 1);
      scan_in = pattern[index];
    end
    @(negedge clk);
    check(edges - 1);
    if (idle_memories) begin
      -> report_memories;
      #1;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches",
               chain, length[chain], compared[chain], errors[chain]);
      if (errors[chain] != 0) failed++;
    end
    if (idle_failures != 0) failed++;
    if (failed == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL");
    end
    $finish;
  end

endmodule

// The flop models switch QN at the clock edge with no delay, so with clock
// buffers and gates in the netlist a flop can capture a neighbor's new value.
// These wrappers put the kit's scan flop behind a 20 ps clock-to-Q delay.
module SDFHx1_delayed_q (output QN, input D, input SE, input SI, input CLK);
  wire state;
  SDFHx1_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = state;
endmodule

module SDFHx2_delayed_q (output QN, input D, input SE, input SI, input CLK);
  wire state;
  SDFHx2_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = state;
endmodule

module SDFHx3_delayed_q (output QN, input D, input SE, input SI, input CLK);
  wire state;
  SDFHx3_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = state;
endmodule

module SDFHx4_delayed_q (output QN, input D, input SE, input SI, input CLK);
  wire state;
  SDFHx4_ASAP7_75t_R flop (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = state;
endmodule

// The simulation netlist renames the SRAM macros to these wrappers when the
// memories are checked. A probe counts the clock edges at which ce_in or
// we_in is not 0, unknown included.
module scan_flush_idle_probe (input clk, input ce_in, input we_in);
  localparam int ERROR_LIMIT = 5;
  int samples = 0;
  int ce_active = 0;
  int we_active = 0;

  always @(clk) begin
    if (scan_flush_tb.idle_memories && $time > 0) begin
      samples++;
      if (ce_in !== 1'b0) ce_active++;
      if (we_in !== 1'b0) we_active++;
      if ((ce_in !== 1'b0 || we_in !== 1'b0) && ce_active + we_active <= ERROR_LIMIT) begin
        $display("FAIL memory %m: ce_in %b, we_in %b with clock %b at %0.1f ns",
                 ce_in, we_in, clk, $realtime);
      end
    end
  end

  always @(scan_flush_tb.report_memories) begin
    $display("memory %m: %0d samples, %0d with ce_in not 0, %0d with we_in not 0",
             samples, ce_active, we_active);
    if (ce_active + we_active != 0 || samples == 0) scan_flush_tb.idle_failures++;
  end
endmodule

module fakeram7_64x256_probe (
  output [255:0] rd_out,
  input  [5:0]   addr_in,
  input          we_in,
  input  [255:0] wd_in,
  input          clk,
  input          ce_in
);
  fakeram7_64x256 memory (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
  scan_flush_idle_probe probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
endmodule

module fakeram7_256x32_probe (
  output [31:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [31:0] wd_in,
  input         clk,
  input         ce_in
);
  fakeram7_256x32 memory (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
  scan_flush_idle_probe probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
endmodule
