// Proof of mutant 6, first part (memc_cand, evaluate_q loaded at read index 5 instead of 7). The sequencer and
// one estimator run as in memc from free inputs. The mutated candidate unit (memc_cand__gate) takes exactly the
// inputs of the estimator's own candidate unit. All its outputs but evaluate_vector must equal the original's at
// every step, and evaluate_vector must equal it in every step where the estimator compares a candidate (E6 of a
// candidate's last row), the only steps in which memc_best reads it.
module mutant6_cand_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        est_pending,
  input  logic [7:0]  est_width,
  input  logic [7:0]  est_height,
  input  logic        prev_has_beat,
  input  logic        next_has_beat,
  input  logic        cur_next_full,
  input  logic        store_ready,
  input  logic [7:0]  penalty_temporal,
  input  logic [7:0]  penalty_update,
  input  logic [11:0] upper_vector,
  input  logic [11:0] temporal1_vector,
  input  logic [11:0] temporal2_vector,
  input  logic [63:0] read_data,
  input  logic [63:0] cur_row_data
);

  logic         reads_equal;
  logic         compared_vector_equal;
  logic [91:0]  seq_observed;
  logic [1:0]   right_near;
  logic [5:0]   est_reads;
  logic [3:0]   scope_read_slot;
  logic [3:0]   scope_read_offset;
  logic [25:0]  est_result;
  logic         read_valid;
  logic [3:0]   read_slot;
  logic [4:0]   read_row;
  logic [3:0]   read_offset;
  logic [2:0]   read_candidate;
  logic [2:0]   read_index;
  logic [11:0]  evaluate_vector;
  logic         evaluate;

  seq_est_scope u_scope (
    .*,
    .read_slot   (scope_read_slot),
    .read_offset (scope_read_offset)
  );

  memc_cand__gate u_mutant (
    .clk                (u_scope.u_est.u_cand.clk),
    .pipeline_clk       (u_scope.u_est.u_cand.pipeline_clk),
    .rst_n              (u_scope.u_est.u_cand.rst_n),
    .block_begin        (u_scope.u_est.u_cand.block_begin),
    .candidate_next     (u_scope.u_est.u_cand.candidate_next),
    .read_stop          (u_scope.u_est.u_cand.read_stop),
    .block_end          (u_scope.u_est.u_cand.block_end),
    .block_slot         (u_scope.u_est.u_cand.block_slot),
    .block_left_reach   (u_scope.u_est.u_cand.block_left_reach),
    .block_right_reach  (u_scope.u_est.u_cand.block_right_reach),
    .block_right_near   (u_scope.u_est.u_cand.block_right_near),
    .block_top_limit    (u_scope.u_est.u_cand.block_top_limit),
    .block_bottom_limit (u_scope.u_est.u_cand.block_bottom_limit),
    .next_slot          (u_scope.u_est.u_cand.next_slot),
    .next_first_column  (u_scope.u_est.u_cand.next_first_column),
    .next_last_column   (u_scope.u_est.u_cand.next_last_column),
    .next_left_reach    (u_scope.u_est.u_cand.next_left_reach),
    .next_right_reach   (u_scope.u_est.u_cand.next_right_reach),
    .next_right_near    (u_scope.u_est.u_cand.next_right_near),
    .update0_dx         (u_scope.u_est.u_cand.update0_dx),
    .update0_dy         (u_scope.u_est.u_cand.update0_dy),
    .update1_dx         (u_scope.u_est.u_cand.update1_dx),
    .update1_dy         (u_scope.u_est.u_cand.update1_dy),
    .update2_dx         (u_scope.u_est.u_cand.update2_dx),
    .update2_dy         (u_scope.u_est.u_cand.update2_dy),
    .upper_vector       (u_scope.u_est.u_cand.upper_vector),
    .temporal1_vector   (u_scope.u_est.u_cand.temporal1_vector),
    .temporal2_vector   (u_scope.u_est.u_cand.temporal2_vector),
    .best_vector        (u_scope.u_est.u_cand.best_vector),
    .zero_better        (u_scope.u_est.u_cand.zero_better),
    .read_valid         (read_valid),
    .read_slot          (read_slot),
    .read_row           (read_row),
    .read_offset        (read_offset),
    .read_candidate     (read_candidate),
    .read_index         (read_index),
    .evaluate_vector    (evaluate_vector)
  );

  // The compare of memc_est: memc_best loads the candidate's vector only in these steps
  assign evaluate = u_scope.u_est.tag_valid_q[6] & u_scope.u_est.tag_last_q[6];

  // One step of the formal model is one clk cycle, in which the clock-gate latches are open
  always_comb begin
    clock_low: assume (!clk);
  end

  // MEMC interface and function, Ports: scan_en is 0 in functional operation
  always_comb begin
    no_scan_shift: assume (!scan_en);
  end

  assign reads_equal = {read_valid, read_slot, read_row, read_offset, read_candidate, read_index}
                       == {u_scope.u_est.u_cand.read_valid, u_scope.u_est.u_cand.read_slot,
                           u_scope.u_est.u_cand.read_row, u_scope.u_est.u_cand.read_offset,
                           u_scope.u_est.u_cand.read_candidate, u_scope.u_est.u_cand.read_index};
  assign compared_vector_equal = !evaluate || (evaluate_vector == u_scope.u_est.u_cand.evaluate_vector);

  // One property, so that the prover works on a single output
  always_comb begin
    equal: assert (reads_equal && compared_vector_equal);
  end

endmodule
