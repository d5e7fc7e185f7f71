module load_order #(parameter int LANES = 31) (
  input logic                clk,
  input logic                rst,
  input logic                round_valid,
  input logic                flush_valid,
  input logic                egress_empty,
  input logic                pass_done,
  input logic [39:0]         round_x,
  input logic [39:0]         round_z,
  input logic [1:0][39:0]    site_mask,
  input logic [31:0]         act_data
);

  localparam int STEPS = (216 + LANES - 1) / LANES;

  logic        round_take;
  logic        flush_take;
  logic        engine_idle;
  logic        iss_valid;
  logic [1:0]  iss_kind;
  logic        iss_first;
  logic        iss_last;
  logic [3:0]  iss_step;
  logic        iss_grid;
  logic [5:0]  iss_site;
  logic        w_rd_ce;
  logic [5:0]  w_rd_addr;
  logic        history_load;
  logic        history_zero;
  logic        stream_clear;
  logic [1:0]  ring_slot;
  logic [1:0]  history_depth;
  logic        fetch_valid;
  logic        fetch_fill;
  logic        fetch_direct;
  logic        fetch_grid;
  logic [2:0]  fetch_row;
  logic [2:0]  fetch_column;
  logic        slide;
  logic        pass_start;
  logic        center_valid;
  logic [15:0] center_round;
  logic [LANES*4-1:0] lane_act;
  logic [39:0] center_x;
  logic [39:0] center_z;
  logic        act_valid;
  logic [6:0]  act_site;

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

  npd_window #(.LANES(LANES)) u_window (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .round_x       (round_x),
    .round_z       (round_z),
    .site_mask     (site_mask),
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
    .iss_valid     (iss_valid),
    .iss_kind      (iss_kind),
    .iss_step      (iss_step),
    .iss_grid      (iss_grid),
    .iss_site      (iss_site),
    .lane_act      (lane_act),
    .act_valid     (act_valid),
    .act_site      (act_site),
    .act_data      (act_data),
    .center_x      (center_x),
    .center_z      (center_z)
  );

  // layer-1 results as the array returns them
  // load_order_results below proves this timing for npd_mac_array. The result
  // of a layer-1 step issued in cycle x leaves in x + 8 and is lost on reset.
  logic [8:1]      result_valid;
  logic [8:1][6:0] result_site;

  always_ff @(posedge clk) begin
    if (rst)
      result_valid <= '0;
    else
      result_valid <= {result_valid[7:1], iss_valid && iss_kind == 2'd0};
    result_site <= {result_site[7:1], iss_grid ? 7'(iss_site) + 7'd40 : 7'(iss_site)};
  end

  assign act_valid = result_valid[8];
  assign act_site = result_site[8];

  // words that a window with load_valid stuck at 1 may hold differently
  // A word is marked when a load that load_valid holds back would reach it,
  // and cleared when a load under load_valid or a capture writes it. Marks
  // move with the words on a slide. The ring data is never looked at, so a mark
  // only says that the two words may differ.
  logic [2:0][2:0]      mark_leading;
  logic [2:0][2:0]      mark_next;
  logic [1:0][2:0][2:0] mark_trailing;
  logic [2:0][2:0]      mark_leading_next;
  logic [2:0][2:0]      mark_next_next;
  logic [2:0][2:0][2:0] mark_window;

  for (genvar dr = 0; dr < 3; dr++) begin : g_mark_row
    for (genvar dt = 0; dt < 3; dt++) begin : g_mark_round
      logic tag_hit;
      logic load_hit;
      logic extra_hit;
      logic capture_hit;

      assign tag_hit = u_window.load_round[dt] && u_window.load_row == 2'(dr);
      assign load_hit = u_window.load_valid && tag_hit;
      assign extra_hit = !u_window.load_valid && tag_hit;
      assign capture_hit = u_window.capture && dt == 2 && u_window.capture_row == 2'(dr);

      assign mark_leading_next[dr][dt] = extra_hit && u_window.load_direct ? 1'b1
        : load_hit && u_window.load_direct ? 1'b0
        : capture_hit && u_window.capture_direct ? 1'b0
        : slide ? mark_next[dr][dt]
        : mark_leading[dr][dt];

      assign mark_next_next[dr][dt] = extra_hit && !u_window.load_direct ? 1'b1
        : load_hit && !u_window.load_direct ? 1'b0
        : capture_hit && !u_window.capture_direct ? 1'b0
        : mark_next[dr][dt];
    end
  end

  always_ff @(posedge clk) begin
    mark_leading <= mark_leading_next;
    mark_next <= mark_next_next;
    if (slide || rst) begin
      mark_trailing <= {mark_leading, mark_trailing[1]};
    end
  end

  assign mark_window = {mark_leading, mark_trailing};

  // lanes of a layer-2 step that read a marked word
  logic [LANES-1:0] lane_marked;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [STEPS:0] partial;

    assign partial[0] = 1'b0;

    for (genvar step = 0; step < STEPS; step++) begin : g_step
      localparam int INDEX = LANES * step + lane;
      localparam int WORD = INDEX / 8;

      if (INDEX < 216) begin : g_input
        assign partial[step + 1] = partial[step] || iss_step == 4'(step)
          && u_window.word_keep[WORD % 3][(WORD % 9) / 3][WORD / 9]
          && mark_window[WORD % 3][(WORD % 9) / 3][WORD / 9];
      end else begin : g_padding
        assign partial[step + 1] = partial[step];
      end
    end

    assign lane_marked[lane] = partial[STEPS];
  end

  // checked from the first reset on, marks start free
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // The array multiplies lane_act only after steps of kinds 0 and 1 (act_q
  // takes return_act after a layer-3 step), and kind 0 sends the layer-1
  // lanes, so only layer-2 steps can carry a marked word into a result.
  always_comb begin
    if (reset_seen && iss_valid && iss_kind == 2'd1) begin
      assert (lane_marked == '0);
    end
  end

  // schedule position
  // The assertions from here on are invariants of the sequencer and the read
  // pipeline. They make the check above inductive and are proved with it.
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LAYER1 = 3'd1;
  localparam logic [2:0] GAP = 3'd2;
  localparam logic [2:0] LAYER2 = 3'd3;

  logic [2:0] state;
  logic       grid;
  logic [5:0] scan;
  logic [6:0] index;
  logic [3:0] step;
  logic [3:0] wait_count;
  logic [3:0] last_step;
  logic       fetch_site;
  logic [2:0] row_before;
  logic [2:0] row_here;
  logic [2:0] row_after;
  logic [2:0] row_fetch;
  logic [2:0] ok;

  assign state = 3'(u_sequencer.state);
  assign grid = u_sequencer.site_grid;
  assign scan = {u_sequencer.site_row, u_sequencer.site_column};
  assign index = grid ? 7'(scan) + 7'd40 : 7'(scan);
  assign step = u_sequencer.slot_step;
  assign wait_count = u_sequencer.wait_count;
  assign last_step = !grid && scan == 6'd0 ? 4'(STEPS - 1) : 4'(STEPS);
  assign fetch_site = !(grid && scan >= 6'd38);
  assign ok = u_window.layer2_round_ok;

  function automatic logic [2:0] row_of(input logic [6:0] position);
    if (position < 7'd40)
      return position[5:3];
    else
      return grid ? 3'd4 : 3'd0;
  endfunction

  assign row_before = row_of(7'(scan) - 7'd1);
  assign row_here = row_of(7'(scan));
  assign row_after = row_of(7'(scan) + 7'd1);
  assign row_fetch = row_of(7'(scan) + 7'd2);

  always_comb begin
    if (reset_seen) begin
      assert (state <= 3'd6);
      assert (u_sequencer.site_row <= 3'd4);
      if (state != LAYER1 && state != LAYER2) begin
        assert (!iss_valid || iss_kind == 2'd2);
      end
      if (state != GAP && state != LAYER2) begin
        assert (!slide);
      end
      if (state != IDLE) begin
        assert (!u_window.read_active || state == LAYER1 || state == LAYER2);
      end
      if (state == IDLE) begin
        assert (!fetch_valid);
        assert (!u_window.read_active && !u_window.tag_valid && !u_window.load_valid);
        assert (u_window.read_count == 2'd0 || u_window.read_count == 2'd3);
        if (u_sequencer.egress_idle) assert (u_window.tag_row == 2'd0 || u_window.tag_row == 2'd3);
      end
      if (iss_valid && iss_kind == 2'd0) begin
        assert (iss_last);
      end
      if (state != LAYER1 && state != GAP) begin
        assert (result_valid == '0);
      end
      if (state != IDLE && state != LAYER1 && state != LAYER2) begin
        assert (!fetch_valid);
        assert (u_window.read_count == 2'd3 && u_window.tag_row == 2'd3 && u_window.load_row == 2'd3);
        assert (!u_window.tag_valid && !u_window.load_valid);
      end

      // fill
      if (state == LAYER1) begin
        assert (index < 7'd80);
        assert (iss_valid && iss_kind == 2'd0 && iss_last && (iss_grid ? 7'(iss_site) + 7'd40 : 7'(iss_site)) == index);
        for (int i = 1; i <= 8; i++) begin
          assert (result_valid[i] == (index >= 7'(i)));
          if (index >= 7'(i)) assert (result_site[i] == index - 7'(i));
        end
        assert (fetch_valid == (index == 7'd0 || index == 7'd3));
        if (fetch_valid) assert (fetch_row == 3'd0 && fetch_fill && fetch_direct == (index == 7'd0));
        assert (u_window.read_active == (index >= 7'd1 && index <= 7'd6));
        if (index >= 7'd1) begin
          assert (u_window.read_center == 3'd0 && u_window.read_fill);
          assert (u_window.read_direct == (index <= 7'd3));
          assert (u_window.read_count == (index <= 7'd3 ? 2'(index - 7'd1) : index <= 7'd6 ? 2'(index - 7'd4) : 2'd3));
        end else begin
          assert (u_window.read_count == 2'd0 || u_window.read_count == 2'd3);
        end
        if (index >= 7'd2) begin
          assert (u_window.tag_row == (index <= 7'd4 ? 2'(index - 7'd2) : index <= 7'd7 ? 2'(index - 7'd5) : 2'd3));
          assert (u_window.tag_valid == (index == 7'd3 || index == 7'd4 || index == 7'd6 || index == 7'd7));
          if (index <= 7'd7) assert (u_window.tag_round == (ok & 3'b011) && u_window.tag_direct == (index <= 7'd4));
        end else begin
          assert (u_window.tag_row == 2'd0 || u_window.tag_row == 2'd3);
          assert (!u_window.tag_valid);
        end
        if (index >= 7'd3) begin
          assert (u_window.load_row == (index <= 7'd5 ? 2'(index - 7'd3) : index <= 7'd8 ? 2'(index - 7'd6) : 2'd3));
          assert (u_window.load_valid == (index == 7'd4 || index == 7'd5 || index == 7'd7 || index == 7'd8));
          if (index <= 7'd8) assert (u_window.load_round == (ok & 3'b011) && u_window.load_direct == (index <= 7'd5));
        end else begin
          assert (u_window.load_row == 2'd0 || u_window.load_row == 2'd3);
          assert (!u_window.load_valid);
        end
        for (int dt = 0; dt < 3; dt++) begin
          if (ok[dt]) begin
            if (index >= (dt == 2 ? 7'd9 : 7'd5)) assert (!mark_leading[1][dt]);
            if (index >= (dt == 2 ? 7'd17 : 7'd6)) assert (!mark_leading[2][dt]);
            if (index >= (dt == 2 ? 7'd10 : 7'd8)) assert (!mark_next[1][dt]);
            if (index >= (dt == 2 ? 7'd18 : 7'd9)) assert (!mark_next[2][dt]);
          end
        end
      end

      if (state == GAP) begin
        assert (wait_count <= 4'd8 && scan == 6'd0 && !grid && step == 4'd0);
        assert (!iss_valid);
        assert (slide == (wait_count == 4'd0));
        for (int i = 1; i <= 8; i++) begin
          assert (result_valid[i] == (7'(i) > 7'(4'd8 - wait_count)));
          if (result_valid[i]) assert (result_site[i] == 7'd88 - 7'(i) - 7'(wait_count));
        end
        for (int dt = 0; dt < 3; dt++) begin
          if (ok[dt]) assert (!mark_leading[1][dt] && !mark_leading[2][dt] && !mark_next[1][dt] && !mark_next[2][dt]);
        end
      end

      // layer-2 slots
      if (state == LAYER2) begin
        assert (scan < 6'd40 && step <= last_step);
        assert (iss_valid);
        if (step < 4'(STEPS)) assert (iss_kind == 2'd1 && iss_step == step && iss_site == scan && iss_grid == grid);
        else assert (iss_kind == 2'd2);
        assert (slide == (step == last_step && !(grid && scan == 6'd39)));
        assert (fetch_valid == (fetch_site && step == 4'd0));
        if (fetch_valid) assert (fetch_row == row_fetch && !fetch_fill && !fetch_direct);
        assert (u_window.read_active == (fetch_site && step >= 4'd1 && step <= 4'd3));
        assert (u_window.read_count == (fetch_site && step >= 4'd1 && step <= 4'd3 ? 2'(step - 4'd1) : 2'd3));
        if (fetch_site && step >= 4'd1) begin
          assert (u_window.read_center == row_fetch && !u_window.read_fill && !u_window.read_direct);
        end
        assert (u_window.tag_row == (fetch_site && step >= 4'd2 && step <= 4'd4 ? 2'(step - 4'd2) : 2'd3));
        assert (u_window.tag_valid == (fetch_site
          && (step == 4'd2 && row_fetch != 3'd0 || step == 4'd3 || step == 4'd4 && row_fetch != 3'd4)));
        if (fetch_site && step >= 4'd2 && step <= 4'd4) assert (u_window.tag_round == ok && !u_window.tag_direct);
        assert (u_window.load_row == (fetch_site && step >= 4'd3 && step <= 4'd5 ? 2'(step - 4'd3) : 2'd3));
        assert (u_window.load_valid == (fetch_site
          && (step == 4'd3 && row_fetch != 3'd0 || step == 4'd4 || step == 4'd5 && row_fetch != 3'd4)));
        if (fetch_site && step >= 4'd3 && step <= 4'd5) assert (u_window.load_round == ok && !u_window.load_direct);

        for (int dr = 0; dr < 3; dr++) begin
          for (int dt = 0; dt < 3; dt++) begin
            if (!ok[dt] || !fetch_site || step < 4'(4 + dr)) begin
              assert (mark_next[dr][dt] == mark_leading[dr][dt]);
            end else begin
              assert (mark_next[dr][dt] == (dr == 0 && row_fetch == 3'd0 || dr == 2 && row_fetch == 3'd4));
            end
          end
        end
        for (int dt = 0; dt < 3; dt++) begin
          if (ok[dt]) begin
            assert (!mark_leading[0][dt] || row_after == 3'd0);
            assert (!mark_leading[1][dt]);
            assert (!mark_leading[2][dt] || row_after == 3'd4);
            assert (!mark_trailing[1][0][dt] || row_here == 3'd0);
            assert (!mark_trailing[1][1][dt]);
            assert (!mark_trailing[1][2][dt] || row_here == 3'd4);
            if (scan != 6'd0) begin
              assert (!mark_trailing[0][0][dt] || row_before == 3'd0);
              assert (!mark_trailing[0][1][dt]);
              assert (!mark_trailing[0][2][dt] || row_before == 3'd4);
            end
          end
        end
      end
    end
  end

endmodule

// The window proof takes act_valid and act_site from an eight-stage pipeline.
// This module checks that npd_mac_array returns layer-1 results with exactly
// that timing, given that every layer-1 step is also the last step of its
// site, which load_order asserts.
module load_order_results #(parameter int LANES = 31) (
  input logic                    clk,
  input logic                    rst,
  input logic                    iss_valid,
  input logic [1:0]              iss_kind,
  input logic                    iss_first,
  input logic                    iss_last,
  input logic [3:0]              iss_step,
  input logic                    iss_grid,
  input logic [5:0]              iss_site,
  input logic [1023:0]           w_rdata,
  input logic [LANES*4-1:0]      lane_act,
  input logic [1:0][7:0][15:0]   l1_bias,
  input logic [1:0][7:0][15:0]   l2_bias,
  input logic [1:0][1:0][15:0]   l3_bias,
  input logic [1:0][3:0]         l1_shift,
  input logic [1:0][3:0]         l2_shift
);

  logic               act_valid;
  logic [6:0]         act_site;
  logic [31:0]        act_data;
  logic               logit_valid;
  logic               logit_grid;
  logic [5:0]         logit_site;
  logic signed [16:0] logit_flip;
  logic signed [16:0] logit_fault;

  npd_mac_array #(.LANES(LANES)) u_array (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .iss_valid   (iss_valid),
    .iss_kind    (iss_kind),
    .iss_first   (iss_first),
    .iss_last    (iss_last),
    .iss_step    (iss_step),
    .iss_grid    (iss_grid),
    .iss_site    (iss_site),
    .w_rdata     (w_rdata),
    .lane_act    (lane_act),
    .l1_bias     (l1_bias),
    .l2_bias     (l2_bias),
    .l3_bias     (l3_bias),
    .l1_shift    (l1_shift),
    .l2_shift    (l2_shift),
    .act_valid   (act_valid),
    .act_site    (act_site),
    .act_data    (act_data),
    .logit_valid (logit_valid),
    .logit_grid  (logit_grid),
    .logit_site  (logit_site),
    .logit_flip  (logit_flip),
    .logit_fault (logit_fault)
  );

  // reference pipeline
  logic [8:1]      result_valid;
  logic [8:1][6:0] result_site;

  always_ff @(posedge clk) begin
    if (rst)
      result_valid <= '0;
    else
      result_valid <= {result_valid[7:1], iss_valid && iss_kind == 2'd0};
    result_site <= {result_site[7:1], iss_grid ? 7'(iss_site) + 7'd40 : 7'(iss_site)};
  end

  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assume (!(iss_valid && iss_kind == 2'd0) || iss_last);
      assert (act_valid == result_valid[8]);
      if (act_valid) assert (act_site == result_site[8]);
    end
  end

endmodule
