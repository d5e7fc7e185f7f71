module capture_order #(parameter int LANES = 31) (
  input logic clk,
  input logic rst,
  input logic round_valid,
  input logic flush_valid,
  input logic egress_empty,
  input logic pass_done
);

  logic       round_take;
  logic       flush_take;
  logic       engine_idle;
  logic       iss_valid;
  logic [1:0] iss_kind;
  logic       iss_first;
  logic       iss_last;
  logic [3:0] iss_step;
  logic       iss_grid;
  logic [5:0] iss_site;
  logic       w_rd_ce;
  logic [5:0] w_rd_addr;
  logic       history_load;
  logic       history_zero;
  logic       stream_clear;
  logic [1:0] ring_slot;
  logic [1:0] history_depth;
  logic       fetch_valid;
  logic       fetch_fill;
  logic       fetch_direct;
  logic       fetch_grid;
  logic [2:0] fetch_row;
  logic [2:0] fetch_column;
  logic       slide;
  logic       pass_start;
  logic       center_valid;
  logic [15:0] center_round;

  npd_sequencer #(.LANES(LANES)) u_sequencer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .round_valid   (round_valid),
    .round_take    (round_take),
    .flush_valid   (flush_valid),
    .flush_take    (flush_take),
    .egress_empty  (egress_empty),
    .engine_idle   (engine_idle),
    .iss_valid     (iss_valid),
    .iss_kind      (iss_kind),
    .iss_first     (iss_first),
    .iss_last      (iss_last),
    .iss_step      (iss_step),
    .iss_grid      (iss_grid),
    .iss_site      (iss_site),
    .w_rd_ce       (w_rd_ce),
    .w_rd_addr     (w_rd_addr),
    .history_load  (history_load),
    .history_zero  (history_zero),
    .stream_clear  (stream_clear),
    .ring_slot     (ring_slot),
    .history_depth (history_depth),
    .fetch_valid   (fetch_valid),
    .fetch_fill    (fetch_fill),
    .fetch_direct  (fetch_direct),
    .fetch_grid    (fetch_grid),
    .fetch_row     (fetch_row),
    .fetch_column  (fetch_column),
    .slide         (slide),
    .pass_start    (pass_start),
    .center_valid  (center_valid),
    .center_round  (center_round),
    .pass_done     (pass_done)
  );

  // layer-1 results as the array returns them
  // The array's unit testbench checks this timing: the result of a step issued in cycle x leaves in
  // x + 8 and is lost when reset is high in any of x to x + 7.
  logic [8:1]      result_valid;
  logic [8:1][6:0] result_site;

  always_ff @(posedge clk) begin
    if (rst)
      result_valid <= '0;
    else
      result_valid <= {result_valid[7:1], iss_valid && iss_kind == 2'd0};
    result_site <= {result_site[7:1], iss_grid ? 7'(iss_site) + 7'd40 : 7'(iss_site)};
  end

  // site 0 captured, site 1 not yet
  logic column_open;

  always_ff @(posedge clk) begin
    if (result_valid[8] && result_site[8] == 7'd1)
      column_open <= 1'b0;
    else if (result_valid[8] && result_site[8] == 7'd0)
      column_open <= 1'b1;
  end

  always_comb assert (!(column_open && slide));

endmodule
