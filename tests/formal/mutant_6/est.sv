// Proof of mutant 6, second part. The sequencer and one estimator, original and mutated (module names ending in
// __gate), take the same free inputs. The assumption is the result of the first part (cand.sv): given equal
// inputs, the two candidate units give the same evaluate_vector in every step where the estimator compares a
// candidate. Under it, the outputs of both scopes must be equal at every step, and so must the inputs of the two
// candidate units, which is what the first part takes as given. Each step's assumption rests on the inputs of
// that step and before, which the assertions of the steps before cover, so the two parts together prove the
// mutated scope equal to the original for every input sequence.
module mutant6_est_check (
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

  logic         outputs_equal;
  logic         candidate_inputs_equal;
  logic [133:0] observed_gold;
  logic [133:0] observed_gate;
  logic         evaluate;

  seq_est_scope gold (
    .*,
    .seq_observed (observed_gold[133:42]),
    .right_near   (observed_gold[41:40]),
    .est_reads    (observed_gold[39:34]),
    .read_slot    (observed_gold[33:30]),
    .read_offset  (observed_gold[29:26]),
    .est_result   (observed_gold[25:0])
  );

  seq_est_scope__gate gate (
    .*,
    .seq_observed (observed_gate[133:42]),
    .right_near   (observed_gate[41:40]),
    .est_reads    (observed_gate[39:34]),
    .read_slot    (observed_gate[33:30]),
    .read_offset  (observed_gate[29:26]),
    .est_result   (observed_gate[25:0])
  );

  assign evaluate = gold.u_est.tag_valid_q[6] & gold.u_est.tag_last_q[6];

  // One step of the formal model is one clk cycle, in which the clock-gate latches are open
  always_comb begin
    clock_low: assume (!clk);
  end

  // MEMC interface and function, Ports: scan_en is 0 in functional operation
  always_comb begin
    no_scan_shift: assume (!scan_en);
  end

  // Result of the first part
  always_comb begin
    compared_vector_equal: assume (!evaluate || (gold.u_est.evaluate_vector == gate.u_est.evaluate_vector));
  end

  assign outputs_equal = observed_gold == observed_gate;
  assign candidate_inputs_equal = {gold.u_est.u_cand.rst_n, gold.u_est.u_cand.block_begin,
                                   gold.u_est.u_cand.candidate_next, gold.u_est.u_cand.read_stop,
                                   gold.u_est.u_cand.block_end, gold.u_est.u_cand.block_slot,
                                   gold.u_est.u_cand.block_left_reach, gold.u_est.u_cand.block_right_reach,
                                   gold.u_est.u_cand.block_right_near, gold.u_est.u_cand.block_top_limit,
                                   gold.u_est.u_cand.block_bottom_limit, gold.u_est.u_cand.next_slot,
                                   gold.u_est.u_cand.next_first_column, gold.u_est.u_cand.next_last_column,
                                   gold.u_est.u_cand.next_left_reach, gold.u_est.u_cand.next_right_reach,
                                   gold.u_est.u_cand.next_right_near, gold.u_est.u_cand.update0_dx,
                                   gold.u_est.u_cand.update0_dy, gold.u_est.u_cand.update1_dx,
                                   gold.u_est.u_cand.update1_dy, gold.u_est.u_cand.update2_dx,
                                   gold.u_est.u_cand.update2_dy, gold.u_est.u_cand.upper_vector,
                                   gold.u_est.u_cand.temporal1_vector, gold.u_est.u_cand.temporal2_vector,
                                   gold.u_est.u_cand.best_vector, gold.u_est.u_cand.zero_better,
                                   gold.u_est.pipeline_enable}
                                  == {gate.u_est.u_cand.rst_n, gate.u_est.u_cand.block_begin,
                                      gate.u_est.u_cand.candidate_next, gate.u_est.u_cand.read_stop,
                                      gate.u_est.u_cand.block_end, gate.u_est.u_cand.block_slot,
                                      gate.u_est.u_cand.block_left_reach, gate.u_est.u_cand.block_right_reach,
                                      gate.u_est.u_cand.block_right_near, gate.u_est.u_cand.block_top_limit,
                                      gate.u_est.u_cand.block_bottom_limit, gate.u_est.u_cand.next_slot,
                                      gate.u_est.u_cand.next_first_column, gate.u_est.u_cand.next_last_column,
                                      gate.u_est.u_cand.next_left_reach, gate.u_est.u_cand.next_right_reach,
                                      gate.u_est.u_cand.next_right_near, gate.u_est.u_cand.update0_dx,
                                      gate.u_est.u_cand.update0_dy, gate.u_est.u_cand.update1_dx,
                                      gate.u_est.u_cand.update1_dy, gate.u_est.u_cand.update2_dx,
                                      gate.u_est.u_cand.update2_dy, gate.u_est.u_cand.upper_vector,
                                      gate.u_est.u_cand.temporal1_vector, gate.u_est.u_cand.temporal2_vector,
                                      gate.u_est.u_cand.best_vector, gate.u_est.u_cand.zero_better,
                                      gate.u_est.pipeline_enable};

  // One property, so that the prover works on a single output
  always_comb begin
    equal: assert (outputs_equal && candidate_inputs_equal);
  end

endmodule
