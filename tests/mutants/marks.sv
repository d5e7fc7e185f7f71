module mutant_marks #(parameter int LANES = 31) (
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

  // load-order proof with the original window
  load_order #(.LANES(LANES)) u_order (
    .clk          (clk),
    .rst          (rst),
    .round_valid  (round_valid),
    .flush_valid  (flush_valid),
    .egress_empty (egress_empty),
    .pass_done    (pass_done),
    .round_x      (round_x),
    .round_z      (round_z),
    .site_mask    (site_mask),
    .act_data     (act_data)
  );

  // mutated window beside it, on the same sequencer and results
  logic [LANES*4-1:0] lane_act;
  logic [39:0]        center_x;
  logic [39:0]        center_z;

  npd_window_mutant #(.LANES(LANES)) u_mutant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .round_x       (round_x),
    .round_z       (round_z),
    .site_mask     (site_mask),
    .history_load  (u_order.history_load),
    .history_zero  (u_order.history_zero),
    .stream_clear  (u_order.stream_clear),
    .ring_slot     (u_order.ring_slot),
    .history_depth (u_order.history_depth),
    .fetch_valid   (u_order.fetch_valid),
    .fetch_fill    (u_order.fetch_fill),
    .fetch_direct  (u_order.fetch_direct),
    .fetch_grid    (u_order.fetch_grid),
    .fetch_row     (u_order.fetch_row),
    .fetch_column  (u_order.fetch_column),
    .slide         (u_order.slide),
    .iss_valid     (u_order.iss_valid),
    .iss_kind      (u_order.iss_kind),
    .iss_step      (u_order.iss_step),
    .iss_grid      (u_order.iss_grid),
    .iss_site      (u_order.iss_site),
    .lane_act      (lane_act),
    .act_valid     (u_order.act_valid),
    .act_site      (u_order.act_site),
    .act_data      (act_data),
    .center_x      (center_x),
    .center_z      (center_z)
  );

  // Both ring read ports are cut to free inputs in the script. They are tied
  // here, which holds as long as both copies drive their memories alike,
  // and that is asserted below.
  always_comb begin
    assume (u_mutant.ram_rdata == u_order.u_window.ram_rdata);
  end

  // last writes of each word in both copies
  // A word is different when the two copies last wrote it from different
  // sources (load, capture, slide), and the mark of the proof must say
  // exactly that.
  logic [2:0][2:0]      different_leading;
  logic [2:0][2:0]      different_next;
  logic [1:0][2:0][2:0] different_trailing;
  logic [2:0][2:0]      different_leading_next;
  logic [2:0][2:0]      different_next_next;

  for (genvar dr = 0; dr < 3; dr++) begin : g_row
    for (genvar dt = 0; dt < 3; dt++) begin : g_round
      logic [1:0] leading_original;
      logic [1:0] leading_mutant;
      logic [1:0] next_original;
      logic [1:0] next_mutant;

      assign leading_original =
          u_order.u_window.g_load_row[dr].g_load_round[dt].load_hit && u_order.u_window.load_direct ? 2'd1
        : u_order.u_window.g_load_row[dr].g_load_round[dt].capture_hit && u_order.u_window.capture_direct ? 2'd2
        : u_order.slide ? 2'd3
        : 2'd0;
      assign leading_mutant =
          u_mutant.g_load_row[dr].g_load_round[dt].load_hit && u_mutant.load_direct ? 2'd1
        : u_mutant.g_load_row[dr].g_load_round[dt].capture_hit && u_mutant.capture_direct ? 2'd2
        : u_order.slide ? 2'd3
        : 2'd0;
      assign next_original =
          u_order.u_window.g_load_row[dr].g_load_round[dt].load_hit && !u_order.u_window.load_direct ? 2'd1
        : u_order.u_window.g_load_row[dr].g_load_round[dt].capture_hit && !u_order.u_window.capture_direct ? 2'd2
        : 2'd0;
      assign next_mutant =
          u_mutant.g_load_row[dr].g_load_round[dt].load_hit && !u_mutant.load_direct ? 2'd1
        : u_mutant.g_load_row[dr].g_load_round[dt].capture_hit && !u_mutant.capture_direct ? 2'd2
        : 2'd0;

      assign different_leading_next[dr][dt] = leading_original != leading_mutant ? 1'b1
        : leading_original == 2'd3 ? different_next[dr][dt]
        : leading_original == 2'd0 ? different_leading[dr][dt]
        : 1'b0;
      assign different_next_next[dr][dt] = next_original != next_mutant ? 1'b1
        : next_original == 2'd0 ? different_next[dr][dt]
        : 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    different_leading <= different_leading_next;
    different_next <= different_next_next;
    if (u_order.slide || rst) begin
      different_trailing <= {different_leading, different_trailing[1]};
    end
  end

  // same power-up state in both copies
  logic power_up;

  initial power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      assume (u_mutant.history == u_order.u_window.history);
      assume (u_mutant.trailing_columns == u_order.u_window.trailing_columns);
      assume (u_mutant.leading_column == u_order.u_window.leading_column);
      assume (u_mutant.next_column == u_order.u_window.next_column);
      assume (u_mutant.read_active == u_order.u_window.read_active);
      assume (u_mutant.read_count == u_order.u_window.read_count);
      assume (u_mutant.read_fill == u_order.u_window.read_fill);
      assume (u_mutant.read_direct == u_order.u_window.read_direct);
      assume (u_mutant.read_grid == u_order.u_window.read_grid);
      assume (u_mutant.read_center == u_order.u_window.read_center);
      assume (u_mutant.read_column == u_order.u_window.read_column);
      assume (u_mutant.tag_valid == u_order.u_window.tag_valid);
      assume (u_mutant.tag_row == u_order.u_window.tag_row);
      assume (u_mutant.tag_direct == u_order.u_window.tag_direct);
      assume (u_mutant.tag_masked == u_order.u_window.tag_masked);
      assume (u_mutant.tag_round == u_order.u_window.tag_round);
      assume (u_mutant.load_valid == u_order.u_window.load_valid);
      assume (u_mutant.load_row == u_order.u_window.load_row);
      assume (u_mutant.load_direct == u_order.u_window.load_direct);
      assume (u_mutant.load_masked == u_order.u_window.load_masked);
      assume (u_mutant.load_round == u_order.u_window.load_round);
      assume (u_mutant.ram_ce == u_order.u_window.ram_ce);
      assume (u_mutant.ram_we == u_order.u_window.ram_we);
      assume (u_mutant.ram_addr == u_order.u_window.ram_addr);
      assume (u_mutant.ram_wdata == u_order.u_window.ram_wdata);
      assume (different_leading == '0 && different_next == '0 && different_trailing == '0);
      assume (u_order.mark_leading == '0 && u_order.mark_next == '0 && u_order.mark_trailing == '0);
    end
  end

  // everything but the column words and lane_act is the same in both copies
  always_comb begin
    assert (u_mutant.history == u_order.u_window.history);
    assert (center_x == u_order.center_x && center_z == u_order.center_z);
    assert (u_mutant.read_active == u_order.u_window.read_active);
    assert (u_mutant.read_count == u_order.u_window.read_count);
    assert (u_mutant.read_fill == u_order.u_window.read_fill);
    assert (u_mutant.read_direct == u_order.u_window.read_direct);
    assert (u_mutant.read_grid == u_order.u_window.read_grid);
    assert (u_mutant.read_center == u_order.u_window.read_center);
    assert (u_mutant.read_column == u_order.u_window.read_column);
    assert (u_mutant.tag_valid == u_order.u_window.tag_valid);
    assert (u_mutant.tag_row == u_order.u_window.tag_row);
    assert (u_mutant.tag_direct == u_order.u_window.tag_direct);
    assert (u_mutant.tag_masked == u_order.u_window.tag_masked);
    assert (u_mutant.tag_round == u_order.u_window.tag_round);
    assert (u_mutant.load_valid == u_order.u_window.load_valid);
    assert (u_mutant.load_row == u_order.u_window.load_row);
    assert (u_mutant.load_direct == u_order.u_window.load_direct);
    assert (u_mutant.load_masked == u_order.u_window.load_masked);
    assert (u_mutant.load_round == u_order.u_window.load_round);
    assert (u_mutant.ram_ce == u_order.u_window.ram_ce);
    assert (u_mutant.ram_we == u_order.u_window.ram_we);
    assert (u_mutant.ram_addr == u_order.u_window.ram_addr);
    assert (u_mutant.ram_wdata == u_order.u_window.ram_wdata);
  end

  // marks against the last writes, and unmarked words equal
  always_comb begin
    assert (u_order.mark_leading == different_leading);
    assert (u_order.mark_next == different_next);
    assert (u_order.mark_trailing == different_trailing);
    for (int dr = 0; dr < 3; dr++) begin
      for (int dt = 0; dt < 3; dt++) begin
        if (!u_order.mark_leading[dr][dt]) begin
          assert (u_mutant.leading_column[dr][dt] == u_order.u_window.leading_column[dr][dt]);
        end
        if (!u_order.mark_next[dr][dt]) begin
          assert (u_mutant.next_column[dr][dt] == u_order.u_window.next_column[dr][dt]);
        end
        for (int dc = 0; dc < 2; dc++) begin
          if (!u_order.mark_trailing[dc][dr][dt]) begin
            assert (u_mutant.trailing_columns[dc][dr][dt] == u_order.u_window.trailing_columns[dc][dr][dt]);
          end
        end
      end
    end
  end

endmodule
