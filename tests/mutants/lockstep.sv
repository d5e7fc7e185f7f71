`timescale 1ns/1ps

module mutant_lockstep;

  npd_tb bench ();

  logic        in_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        cor_valid;
  logic [31:0] cor_data;
  logic [7:0]  scan_out;

  npd_mutant mutant (
    .clk_core   (bench.clk),
    .rst_core_n (bench.rst_core_n),
    .in_valid   (bench.in_valid),
    .in_data    (bench.in_data),
    .in_ready   (in_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (bench.res_ready),
    .cor_valid  (cor_valid),
    .cor_data   (cor_data),
    .cor_ready  (bench.cor_ready),
    .scan_en    (bench.scan_en),
    .scan_in    (bench.scan_in),
    .scan_out   (scan_out)
  );

  longint cycles = 0;
  longint output_cycles = 0;
  longint window_cycles = 0;
  longint first_cycle = -1;

  // Outputs are compared at the falling edge, where every output of both
  // copies is a register output and stable.
  always @(negedge bench.clk) begin
    cycles++;

    if ({in_ready, res_valid, res_data, cor_valid, cor_data, scan_out}
        !== {bench.in_ready, bench.res_valid, bench.res_data, bench.cor_valid, bench.cor_data, bench.scan_out}) begin
      output_cycles++;
      if (first_cycle < 0) begin
        first_cycle = cycles;
        $display("LOCKSTEP outputs differ first in cycle %0d: res %b %h cor %b %h in_ready %b, mutant res %b %h cor %b %h in_ready %b",
                 cycles, bench.res_valid, bench.res_data, bench.cor_valid, bench.cor_data, bench.in_ready,
                 res_valid, res_data, cor_valid, cor_data, in_ready);
      end
    end

    // window words, to show that the mutant is exercised at all
    if ({mutant.u_window.leading_column, mutant.u_window.next_column, mutant.u_window.trailing_columns}
        !== {bench.dut.u_window.leading_column, bench.dut.u_window.next_column, bench.dut.u_window.trailing_columns})
      window_cycles++;
  end

  final
    $display("LOCKSTEP cycles %0d output_cycles %0d first_cycle %0d window_cycles %0d",
             cycles, output_cycles, first_cycle, window_cycles);

endmodule
