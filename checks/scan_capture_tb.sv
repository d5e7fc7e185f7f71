`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 8;
  localparam int DEPTH = 1 << 16;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [CHAINS-1:0] pattern [DEPTH];
  string pattern_file;
  string unload_file;
  int unload_stream;
  int unload_cycles;
  int cycles;

  // filled in by the SRAM probes
  bit capture;
  int probes;
  int selected;
  int written;
  int changed;
  event take_snapshot;
  event compare_memories;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || cycles < 1 || cycles > DEPTH) begin
      $display("FAIL no pattern file or cycle count");
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    for (int index = 0; index < cycles; index++) begin
      if ($isunknown(pattern[index])) begin
        $display("FAIL pattern line %0d is unknown", index + 1);
        $finish;
      end
    end

    // load
    for (int index = 0; index < cycles; index++) begin
      @(negedge clk);
      scan_in = pattern[index];
    end
    @(negedge clk);

    // one capture edge with scan_en low
    scan_en = 1'b0;
    capture = 1'b1;
    -> take_snapshot;
    @(posedge clk);
    @(negedge clk);
    capture = 1'b0;
    scan_en = 1'b1;
    -> compare_memories;
    #1;

    $display("CAPTURE DONE: %0d probes, %0d macros selected, %0d written, %0d words changed",
             probes, selected, written, changed);

    // unload, one line of scan_out before each shift edge
    if ($value$plusargs("unload=%s", unload_file)) begin
      if (!$value$plusargs("unload_cycles=%d", unload_cycles)) unload_cycles = cycles;
      unload_stream = $fopen(unload_file, "w");
      for (int index = 0; index < unload_cycles; index++) begin
        if (index > 0) @(negedge clk);
        $fdisplay(unload_stream, "%b", scan_out);
      end
      $fclose(unload_stream);
    end
    $finish;
  end

endmodule

// The simulation netlist renames the SRAM macros to these wrappers. Each one
// fills its memory with random words, samples ce_in and we_in at the capture
// edge and counts the words that the capture changed. An unknown enable
// counts as a select or a write.
module fakeram7_64x256_capture (
  output [255:0] rd_out,
  input  [5:0]   addr_in,
  input          we_in,
  input  [255:0] wd_in,
  input          clk,
  input          ce_in
);
  fakeram7_64x256 model (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));

  logic [255:0] previous [64];
  logic ce_sample = 1'bx;
  logic we_sample = 1'bx;
  int words;

  initial begin
    for (int address = 0; address < 64; address++) begin
      model.memory[address] = {8{$random}};
    end
  end

  always @(posedge clk) begin
    if (scan_capture_tb.capture) begin
      ce_sample = ce_in;
      we_sample = we_in;
    end
  end

  always @(scan_capture_tb.take_snapshot) begin
    for (int address = 0; address < 64; address++) previous[address] = model.memory[address];
  end

  always @(scan_capture_tb.compare_memories) begin
    words = 0;
    for (int address = 0; address < 64; address++) begin
      if (model.memory[address] !== previous[address]) words++;
    end
    $display("memory %m: ce_in %b, we_in %b at the capture edge, %0d words changed", ce_sample, we_sample, words);
    scan_capture_tb.probes++;
    if (ce_sample !== 1'b0 || we_sample !== 1'b0) scan_capture_tb.selected++;
    if ((ce_sample & we_sample) !== 1'b0) scan_capture_tb.written++;
    scan_capture_tb.changed += words;
  end
endmodule

module fakeram7_256x32_capture (
  output [31:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [31:0] wd_in,
  input         clk,
  input         ce_in
);
  fakeram7_256x32 model (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));

  logic [31:0] previous [256];
  logic ce_sample = 1'bx;
  logic we_sample = 1'bx;
  int words;

  initial begin
    for (int address = 0; address < 256; address++) begin
      model.memory[address] = $random;
    end
  end

  always @(posedge clk) begin
    if (scan_capture_tb.capture) begin
      ce_sample = ce_in;
      we_sample = we_in;
    end
  end

  always @(scan_capture_tb.take_snapshot) begin
    for (int address = 0; address < 256; address++) previous[address] = model.memory[address];
  end

  always @(scan_capture_tb.compare_memories) begin
    words = 0;
    for (int address = 0; address < 256; address++) begin
      if (model.memory[address] !== previous[address]) words++;
    end
    $display("memory %m: ce_in %b, we_in %b at the capture edge, %0d words changed", ce_sample, we_sample, words);
    scan_capture_tb.probes++;
    if (ce_sample !== 1'b0 || we_sample !== 1'b0) scan_capture_tb.selected++;
    if ((ce_sample & we_sample) !== 1'b0) scan_capture_tb.written++;
    scan_capture_tb.changed += words;
  end
endmodule
