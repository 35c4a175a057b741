// Proof of mutant 9, estimator part. Two estimators take the same free inputs, schedule included, except three:
// the second (memc_est__gate, a renamed copy of the unchanged module) takes the right-edge flags as the mutated
// sequencer gives them (sequencer part, seq.sv: the next block's flag inverted, the running block's inverted once a
// block has begun), and its window data is free except three cycles after a valid read, where it is the first
// one's (window part, window.sv). The assumption is the result of the SAD and candidate parts (sad.sv, cand.sv):
// in every step with a valid E6 stage and at every block end, SAD lanes that see such data give the same cost and
// SAD. Must hold at every step: the same outputs but the read column and offset (the candidate part shows that
// those give the same byte position), the same inputs to both SAD lanes, and the same state in every register of
// the two estimators but those of the SAD lanes and of the read column and offset. Each part's premise at a step
// rests on the other parts' results at that step's inputs and before, so together the parts prove the mutated memc
// equal to the original for every input sequence.
module mutant9_est_check (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic pipeline_enable,
  input  logic block_begin,
  input  logic candidate_next,
  input  logic read_stop,
  input  logic block_end,
  input  logic start_ready,
  input  logic [3:0] block_slot,
  input  logic [2:0] block_left_reach,
  input  logic [2:0] block_right_reach,
  input  logic block_right_near,
  input  logic signed [4:0] block_top_limit,
  input  logic signed [4:0] block_bottom_limit,
  input  logic [3:0] next_slot,
  input  logic next_first_column,
  input  logic next_last_column,
  input  logic [2:0] next_left_reach,
  input  logic [2:0] next_right_reach,
  input  logic next_right_near,
  input  logic signed [3:0] update0_dx,
  input  logic signed [2:0] update0_dy,
  input  logic signed [3:0] update1_dx,
  input  logic signed [2:0] update1_dy,
  input  logic signed [3:0] update2_dx,
  input  logic signed [2:0] update2_dy,
  input  logic [7:0] penalty_temporal,
  input  logic [7:0] penalty_update,
  input  logic [11:0] upper_vector,
  input  logic [11:0] temporal1_vector,
  input  logic [11:0] temporal2_vector,
  input  logic [63:0] read_data,
  input  logic [63:0] cur_row_data,
  input  logic [63:0] read_data_other
);

  logic read_valid_a;
  logic read_valid_b;
  logic [3:0] read_slot_a;
  logic [3:0] read_slot_b;
  logic [4:0] read_row_a;
  logic [4:0] read_row_b;
  logic [3:0] read_offset_a;
  logic [3:0] read_offset_b;
  logic [11:0] best_vector_a;
  logic [11:0] best_vector_b;
  logic [13:0] best_sad_a;
  logic [13:0] best_sad_b;
  logic [63:0] read_data_b;
  logic        begun_q;
  logic        outputs_equal;
  logic        sad_inputs_equal;
  logic        state_equal;

  memc_est #(
    .LANES (8)
  ) u_a (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .pipeline_enable    (pipeline_enable),
    .block_begin        (block_begin),
    .candidate_next     (candidate_next),
    .read_stop          (read_stop),
    .block_end          (block_end),
    .start_ready        (start_ready),
    .block_slot         (block_slot),
    .block_left_reach   (block_left_reach),
    .block_right_reach  (block_right_reach),
    .block_right_near   (block_right_near),
    .block_top_limit    (block_top_limit),
    .block_bottom_limit (block_bottom_limit),
    .next_slot          (next_slot),
    .next_first_column  (next_first_column),
    .next_last_column   (next_last_column),
    .next_left_reach    (next_left_reach),
    .next_right_reach   (next_right_reach),
    .next_right_near    (next_right_near),
    .update0_dx         (update0_dx),
    .update0_dy         (update0_dy),
    .update1_dx         (update1_dx),
    .update1_dy         (update1_dy),
    .update2_dx         (update2_dx),
    .update2_dy         (update2_dy),
    .penalty_temporal   (penalty_temporal),
    .penalty_update     (penalty_update),
    .upper_vector       (upper_vector),
    .temporal1_vector   (temporal1_vector),
    .temporal2_vector   (temporal2_vector),
    .read_data          (read_data),
    .cur_row_data       (cur_row_data),
    .read_valid         (read_valid_a),
    .read_slot          (read_slot_a),
    .read_row           (read_row_a),
    .read_offset        (read_offset_a),
    .best_vector        (best_vector_a),
    .best_sad           (best_sad_a)
  );

  memc_est__gate #(
    .LANES (8)
  ) u_b (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .pipeline_enable    (pipeline_enable),
    .block_begin        (block_begin),
    .candidate_next     (candidate_next),
    .read_stop          (read_stop),
    .block_end          (block_end),
    .start_ready        (start_ready),
    .block_slot         (block_slot),
    .block_left_reach   (block_left_reach),
    .block_right_reach  (block_right_reach),
    .block_right_near   (begun_q ^ block_right_near),
    .block_top_limit    (block_top_limit),
    .block_bottom_limit (block_bottom_limit),
    .next_slot          (next_slot),
    .next_first_column  (next_first_column),
    .next_last_column   (next_last_column),
    .next_left_reach    (next_left_reach),
    .next_right_reach   (next_right_reach),
    .next_right_near    (~next_right_near),
    .update0_dx         (update0_dx),
    .update0_dy         (update0_dy),
    .update1_dx         (update1_dx),
    .update1_dy         (update1_dy),
    .update2_dx         (update2_dx),
    .update2_dy         (update2_dy),
    .penalty_temporal   (penalty_temporal),
    .penalty_update     (penalty_update),
    .upper_vector       (upper_vector),
    .temporal1_vector   (temporal1_vector),
    .temporal2_vector   (temporal2_vector),
    .read_data          (read_data_b),
    .cur_row_data       (cur_row_data),
    .read_valid         (read_valid_b),
    .read_slot          (read_slot_b),
    .read_row           (read_row_b),
    .read_offset        (read_offset_b),
    .best_vector        (best_vector_b),
    .best_sad           (best_sad_b)
  );

  // Set by the first block begin; like the running block's right-edge flag, never reset
  always_ff @(posedge clk) begin
    begun_q <= begun_q | block_begin;
  end

  // Result of the window part
  assign read_data_b = u_a.tag_valid_q[3] ? read_data : read_data_other;

  // Result of the SAD and candidate parts
  always_comb begin
    compared_sad_equal: assume (!(u_a.tag_valid_q[6] || block_end)
                                || ({u_a.u_sad.sad, u_a.u_sad.cost} == {u_b.u_sad.sad, u_b.u_sad.cost}));
  end

  // One step of the formal model is one clk cycle, in which the clock-gate latches are open
  always_comb begin
    clock_low: assume (!clk);
  end

  // MEMC interface and function, Ports: scan_en is 0 in functional operation
  always_comb begin
    no_scan_shift: assume (!scan_en);
  end

  assign outputs_equal = {read_valid_a, read_row_a, best_vector_a, best_sad_a}
                         == {read_valid_b, read_row_b, best_vector_b, best_sad_b};
  assign sad_inputs_equal = {u_a.u_sad.first_row, u_a.u_sad.penalty} == {u_b.u_sad.first_row, u_b.u_sad.penalty};
  assign state_equal = {u_a.u_cand.read_valid_q, u_a.u_cand.read_row_q, u_a.u_cand.read_candidate_q,
                        u_a.u_cand.read_index_q, u_a.u_cand.vector_q, u_a.u_cand.evaluate_q, u_a.u_cand.left_q,
                        u_a.u_cand.prepare1_dx_q, u_a.u_cand.prepare1_dy_q, u_a.u_cand.prepare1_next_q,
                        u_a.u_cand.prepare2_dx_q, u_a.u_cand.prepare2_dy_q, u_a.u_cand.prepare2_next_q,
                        u_a.u_cand.prepare3_row_q, u_a.u_cand.prepare3_vector_q, u_a.tag_valid_q, u_a.tag_first_q,
                        u_a.tag_last_q, u_a.tag_candidate_q[1], u_a.tag_candidate_q[2], u_a.tag_candidate_q[3],
                        u_a.tag_candidate_q[4], u_a.tag_candidate_q[5], u_a.tag_candidate_q[6], u_a.gap_cycles_q,
                        u_a.gap_armed_q, u_a.u_best.best_cost_q, u_a.u_best.best_sad_q, u_a.u_best.best_vector_q}
                       == {u_b.u_cand.read_valid_q, u_b.u_cand.read_row_q, u_b.u_cand.read_candidate_q,
                           u_b.u_cand.read_index_q, u_b.u_cand.vector_q, u_b.u_cand.evaluate_q, u_b.u_cand.left_q,
                           u_b.u_cand.prepare1_dx_q, u_b.u_cand.prepare1_dy_q, u_b.u_cand.prepare1_next_q,
                           u_b.u_cand.prepare2_dx_q, u_b.u_cand.prepare2_dy_q, u_b.u_cand.prepare2_next_q,
                           u_b.u_cand.prepare3_row_q, u_b.u_cand.prepare3_vector_q, u_b.tag_valid_q, u_b.tag_first_q,
                           u_b.tag_last_q, u_b.tag_candidate_q[1], u_b.tag_candidate_q[2], u_b.tag_candidate_q[3],
                           u_b.tag_candidate_q[4], u_b.tag_candidate_q[5], u_b.tag_candidate_q[6], u_b.gap_cycles_q,
                           u_b.gap_armed_q, u_b.u_best.best_cost_q, u_b.u_best.best_sad_q, u_b.u_best.best_vector_q};

  // One property, so that the prover works on a single output
  always_comb begin
    equal: assert (outputs_equal && sad_inputs_equal && state_equal);
  end

endmodule
