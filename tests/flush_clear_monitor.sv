module flush_clear_monitor (
  input logic clk,
  input logic rst_n,
  input logic res_valid,
  input logic res_ready,
  input logic cor_valid,
  input logic cor_ready,
  input logic stream_clear
);

  longint unsigned edge_number = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      $display("FLUSH_MONITOR reset %0d", edge_number);
    else begin
      if (res_valid === 1'b1 && res_ready === 1'b1)
        $display("FLUSH_MONITOR res %0d", edge_number);
      if (cor_valid === 1'b1 && cor_ready === 1'b1)
        $display("FLUSH_MONITOR cor %0d", edge_number);
      if (stream_clear === 1'b1)
        $display("FLUSH_MONITOR clear %0d", edge_number);
    end
    edge_number++;
  end

endmodule

bind npd flush_clear_monitor u_flush_clear_monitor (
  .clk         (clk_core),
  .rst_n       (rst_core_n),
  .res_valid   (res_valid),
  .res_ready   (res_ready),
  .cor_valid   (cor_valid),
  .cor_ready   (cor_ready),
  .stream_clear(u_sequencer.stream_clear)
);
