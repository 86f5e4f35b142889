module rvd_demosaic_core_miter
  import rvd_demosaic_pkg::*;
#(
  parameter int MIN_RESET = 2,
  parameter bit ALL_PORTS = 1'b0
) (
  input logic              clk,
  input logic              rst_n_i,
  input token_t            token,
  input logic [3:0][127:0] rd_data,
  input logic [127:0]      edge_rd_data
);

  logic              gold_edge_wr_valid;
  logic              gold_edge_wr_odd;
  logic [6:0]        gold_edge_wr_column;
  logic              gold_edge_wr_bottom;
  logic [1:0]        gold_edge_wr_segment;
  logic [127:0]      gold_edge_wr_data;
  logic              gold_push;
  logic [119:0]      gold_push_data;
  logic              gold_push_last;
  logic              gold_push_user;

  logic              mutant_edge_wr_valid;
  logic              mutant_edge_wr_odd;
  logic [6:0]        mutant_edge_wr_column;
  logic              mutant_edge_wr_bottom;
  logic [1:0]        mutant_edge_wr_segment;
  logic [127:0]      mutant_edge_wr_data;
  logic              mutant_push;
  logic [119:0]      mutant_push_data;
  logic              mutant_push_last;
  logic              mutant_push_user;

  rvd_demosaic_core gold (
    .clk             (clk),
    .rst_n_i         (rst_n_i),
    .token           (token),
    .rd_data         (rd_data),
    .edge_rd_data    (edge_rd_data),
    .edge_wr_valid   (gold_edge_wr_valid),
    .edge_wr_odd     (gold_edge_wr_odd),
    .edge_wr_column  (gold_edge_wr_column),
    .edge_wr_bottom  (gold_edge_wr_bottom),
    .edge_wr_segment (gold_edge_wr_segment),
    .edge_wr_data    (gold_edge_wr_data),
    .push            (gold_push),
    .push_data       (gold_push_data),
    .push_last       (gold_push_last),
    .push_user       (gold_push_user)
  );

  rvd_demosaic_core_mutant mutant (
    .clk             (clk),
    .rst_n_i         (rst_n_i),
    .token           (token),
    .rd_data         (rd_data),
    .edge_rd_data    (edge_rd_data),
    .edge_wr_valid   (mutant_edge_wr_valid),
    .edge_wr_odd     (mutant_edge_wr_odd),
    .edge_wr_column  (mutant_edge_wr_column),
    .edge_wr_bottom  (mutant_edge_wr_bottom),
    .edge_wr_segment (mutant_edge_wr_segment),
    .edge_wr_data    (mutant_edge_wr_data),
    .push            (mutant_push),
    .push_data       (mutant_push_data),
    .push_last       (mutant_push_last),
    .push_user       (mutant_push_user)
  );

  // Both copies power up in one unknown state. The reset input takes any value for the first
  // `start` cycles, 0 to 2, because the two delay flops behind the synchronizer power up
  // unknown and the unit's clock gate may hold back those edges. It is low for the next two
  // cycles, and from then on every reset lasts at least MIN_RESET cycles.
  logic [1:0] start;
  logic [2:0] cycle = 3'd0;
  logic [1:0] low_run;

  always_ff @(posedge clk) begin
    start <= start;
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
    if (rst_n_i) begin
      low_run <= 2'd0;
    end else if (low_run != 2'd3) begin
      low_run <= low_run + 2'd1;
    end
  end

  logic checking;

  assign checking = cycle >= 3'(start) + 3'd2;

  // registers that write5 does not reach, and those that it does
  logic same_pipeline;
  logic same_edge_write;

  assign same_pipeline =
    gold.delay == mutant.delay &&
    gold.beat5 == mutant.beat5 &&
    gold.step5 == mutant.step5 &&
    gold.block5 == mutant.block5 &&
    gold.site5 == mutant.site5 &&
    gold.last_column5 == mutant.last_column5 &&
    gold.last5 == mutant.last5 &&
    gold.user5 == mutant.user5 &&
    gold.write_bottom5 == mutant.write_bottom5 &&
    gold.write_column5 == mutant.write_column5 &&
    gold.write_segment5 == mutant.write_segment5 &&
    gold.next_even == mutant.next_even &&
    gold.next_odd == mutant.next_odd &&
    gold.current_even == mutant.current_even &&
    gold.current_odd == mutant.current_odd &&
    gold.previous == mutant.previous &&
    gold.right == mutant.right &&
    gold.left == mutant.left &&
    gold.edge14_left == mutant.edge14_left &&
    gold.edge15_left == mutant.edge15_left &&
    gold.edge14_right == mutant.edge14_right &&
    gold.edge15_right == mutant.edge15_right &&
    gold.left_write == mutant.left_write &&
    gold.sums_q == mutant.sums_q &&
    gold.beat_q == mutant.beat_q &&
    gold.last_q == mutant.last_q &&
    gold.user_q == mutant.user_q;

  assign same_edge_write =
    gold.write5 == mutant.write5 &&
    gold.second_pending == mutant.second_pending &&
    gold.second_bottom == mutant.second_bottom &&
    gold.edge_wr_valid == mutant.edge_wr_valid &&
    gold.edge_wr_odd == mutant.edge_wr_odd &&
    gold.edge_wr_column == mutant.edge_wr_column &&
    gold.edge_wr_bottom == mutant.edge_wr_bottom &&
    gold.edge_wr_segment == mutant.edge_wr_segment &&
    gold.edge_wr_data == mutant.edge_wr_data;

  always_comb begin
    assume (start <= 2'd2);

    if (cycle == 3'd0) begin
      assume (same_pipeline);
      assume (same_edge_write);
    end

    if (cycle == 3'(start) || cycle == 3'(start) + 3'd1) begin
      assume (!rst_n_i);
    end

    if (checking && low_run != 2'd0 && int'(low_run) < MIN_RESET) begin
      assume (!rst_n_i);
    end
  end

  // The equivalence step proves the registers that write5 does not reach equal in every
  // cycle, from the same start and for any inputs. Those read by the edge-row write are
  // taken as equal here.
  always_comb begin
    assume (gold.delay == mutant.delay);
    assume (gold.write_bottom5 == mutant.write_bottom5);
    assume (gold.write_column5 == mutant.write_column5);
    assume (gold.write_segment5 == mutant.write_segment5);
    assume (gold.next_even == mutant.next_even);
    assume (gold.next_odd == mutant.next_odd);
  end

  // a write of both halves after a later reset, so that the checked cycles are reachable
  logic reset_again = 1'b0;

  always_ff @(posedge clk) begin
    if (checking && !rst_n_i) begin
      reset_again <= 1'b1;
    end
  end

  always_comb begin
    cover (reset_again && gold_edge_wr_valid && gold_edge_wr_odd && mutant_edge_wr_odd);
  end

  // outputs from the end of the first reset
  always_comb begin
    if (checking) begin
      assert (mutant_edge_wr_valid == gold_edge_wr_valid);
      if (ALL_PORTS || gold_edge_wr_valid) begin
        assert (mutant_edge_wr_odd == gold_edge_wr_odd);
        assert (mutant_edge_wr_column == gold_edge_wr_column);
        assert (mutant_edge_wr_bottom == gold_edge_wr_bottom);
        assert (mutant_edge_wr_segment == gold_edge_wr_segment);
        assert (mutant_edge_wr_data == gold_edge_wr_data);
      end
    end
  end

endmodule
