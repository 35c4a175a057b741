// Proof of mutant 9, sequencer part (memc_seq: next_right_near_q inverted where it is read). The original and the
// mutated sequencer (memc_seq__gate) take the same free inputs. All outputs must be equal at every step but the two
// right-edge flags: the next block's flag of the mutant is the original's inverted, and so is the running block's
// once a block has begun (that flag has no reset and loads only at a block's begin, so before the first begin both
// hold their common start value). Only the estimators read the two flags; the estimator part (est.sv) takes them
// as given here.
module mutant9_seq_check (
  input  logic clk,
  input  logic rst_n,
  input  logic est_pending,
  input  logic [7:0] est_width,
  input  logic [7:0] est_height,
  input  logic prev_has_beat,
  input  logic next_has_beat,
  input  logic cur_next_full,
  input  logic store_ready
);

  logic est_take_a;
  logic est_take_b;
  logic luma_write_a;
  logic luma_write_b;
  logic [3:0] luma_write_slot_a;
  logic [3:0] luma_write_slot_b;
  logic [3:0] luma_write_pair_a;
  logic [3:0] luma_write_pair_b;
  logic cur_take_a;
  logic cur_take_b;
  logic cur_read_a;
  logic cur_read_b;
  logic [2:0] cur_read_row_a;
  logic [2:0] cur_read_row_b;
  logic block_begin_a;
  logic block_begin_b;
  logic block_done_a;
  logic block_done_b;
  logic [7:0] next_column_a;
  logic [7:0] next_column_b;
  logic [6:0] next_row_a;
  logic [6:0] next_row_b;
  logic next_first_column_a;
  logic next_first_column_b;
  logic next_first_row_a;
  logic next_first_row_b;
  logic next_last_column_a;
  logic next_last_column_b;
  logic next_last_row_a;
  logic next_last_row_b;
  logic pipeline_enable_a;
  logic pipeline_enable_b;
  logic candidate_next_a;
  logic candidate_next_b;
  logic read_stop_a;
  logic read_stop_b;
  logic block_end_a;
  logic block_end_b;
  logic start_ready_a;
  logic start_ready_b;
  logic [3:0] block_slot_a;
  logic [3:0] block_slot_b;
  logic [2:0] block_left_reach_a;
  logic [2:0] block_left_reach_b;
  logic [2:0] block_right_reach_a;
  logic [2:0] block_right_reach_b;
  logic block_right_near_a;
  logic block_right_near_b;
  logic signed [4:0] block_top_limit_a;
  logic signed [4:0] block_top_limit_b;
  logic signed [4:0] block_bottom_limit_a;
  logic signed [4:0] block_bottom_limit_b;
  logic [3:0] next_slot_a;
  logic [3:0] next_slot_b;
  logic [2:0] next_left_reach_a;
  logic [2:0] next_left_reach_b;
  logic [2:0] next_right_reach_a;
  logic [2:0] next_right_reach_b;
  logic next_right_near_a;
  logic next_right_near_b;
  logic signed [3:0] update0_dx_a;
  logic signed [3:0] update0_dx_b;
  logic signed [2:0] update0_dy_a;
  logic signed [2:0] update0_dy_b;
  logic signed [3:0] update1_dx_a;
  logic signed [3:0] update1_dx_b;
  logic signed [2:0] update1_dy_a;
  logic signed [2:0] update1_dy_b;
  logic signed [3:0] update2_dx_a;
  logic signed [3:0] update2_dx_b;
  logic signed [2:0] update2_dy_a;
  logic signed [2:0] update2_dy_b;
  logic begun_q;
  logic outputs_equal;
  logic flags_as_mutated;

  memc_seq u_a (
    .clk                (clk),
    .rst_n              (rst_n),
    .est_pending        (est_pending),
    .est_width          (est_width),
    .est_height         (est_height),
    .prev_has_beat      (prev_has_beat),
    .next_has_beat      (next_has_beat),
    .cur_next_full      (cur_next_full),
    .store_ready        (store_ready),
    .est_take           (est_take_a),
    .luma_write         (luma_write_a),
    .luma_write_slot    (luma_write_slot_a),
    .luma_write_pair    (luma_write_pair_a),
    .cur_take           (cur_take_a),
    .cur_read           (cur_read_a),
    .cur_read_row       (cur_read_row_a),
    .block_begin        (block_begin_a),
    .block_done         (block_done_a),
    .next_column        (next_column_a),
    .next_row           (next_row_a),
    .next_first_column  (next_first_column_a),
    .next_first_row     (next_first_row_a),
    .next_last_column   (next_last_column_a),
    .next_last_row      (next_last_row_a),
    .pipeline_enable    (pipeline_enable_a),
    .candidate_next     (candidate_next_a),
    .read_stop          (read_stop_a),
    .block_end          (block_end_a),
    .start_ready        (start_ready_a),
    .block_slot         (block_slot_a),
    .block_left_reach   (block_left_reach_a),
    .block_right_reach  (block_right_reach_a),
    .block_right_near   (block_right_near_a),
    .block_top_limit    (block_top_limit_a),
    .block_bottom_limit (block_bottom_limit_a),
    .next_slot          (next_slot_a),
    .next_left_reach    (next_left_reach_a),
    .next_right_reach   (next_right_reach_a),
    .next_right_near    (next_right_near_a),
    .update0_dx         (update0_dx_a),
    .update0_dy         (update0_dy_a),
    .update1_dx         (update1_dx_a),
    .update1_dy         (update1_dy_a),
    .update2_dx         (update2_dx_a),
    .update2_dy         (update2_dy_a)
  );

  memc_seq__gate u_b (
    .clk                (clk),
    .rst_n              (rst_n),
    .est_pending        (est_pending),
    .est_width          (est_width),
    .est_height         (est_height),
    .prev_has_beat      (prev_has_beat),
    .next_has_beat      (next_has_beat),
    .cur_next_full      (cur_next_full),
    .store_ready        (store_ready),
    .est_take           (est_take_b),
    .luma_write         (luma_write_b),
    .luma_write_slot    (luma_write_slot_b),
    .luma_write_pair    (luma_write_pair_b),
    .cur_take           (cur_take_b),
    .cur_read           (cur_read_b),
    .cur_read_row       (cur_read_row_b),
    .block_begin        (block_begin_b),
    .block_done         (block_done_b),
    .next_column        (next_column_b),
    .next_row           (next_row_b),
    .next_first_column  (next_first_column_b),
    .next_first_row     (next_first_row_b),
    .next_last_column   (next_last_column_b),
    .next_last_row      (next_last_row_b),
    .pipeline_enable    (pipeline_enable_b),
    .candidate_next     (candidate_next_b),
    .read_stop          (read_stop_b),
    .block_end          (block_end_b),
    .start_ready        (start_ready_b),
    .block_slot         (block_slot_b),
    .block_left_reach   (block_left_reach_b),
    .block_right_reach  (block_right_reach_b),
    .block_right_near   (block_right_near_b),
    .block_top_limit    (block_top_limit_b),
    .block_bottom_limit (block_bottom_limit_b),
    .next_slot          (next_slot_b),
    .next_left_reach    (next_left_reach_b),
    .next_right_reach   (next_right_reach_b),
    .next_right_near    (next_right_near_b),
    .update0_dx         (update0_dx_b),
    .update0_dy         (update0_dy_b),
    .update1_dx         (update1_dx_b),
    .update1_dy         (update1_dy_b),
    .update2_dx         (update2_dx_b),
    .update2_dy         (update2_dy_b)
  );

  // Set by the first block begin; like the running block's right-edge flag, never reset
  always_ff @(posedge clk) begin
    begun_q <= begun_q | block_begin_a;
  end

  assign outputs_equal = {est_take_a, luma_write_a, luma_write_slot_a, luma_write_pair_a, cur_take_a, cur_read_a,
                           cur_read_row_a, block_begin_a, block_done_a, next_column_a, next_row_a, next_first_column_a,
                           next_first_row_a, next_last_column_a, next_last_row_a, pipeline_enable_a, candidate_next_a,
                           read_stop_a, block_end_a, start_ready_a, block_slot_a, block_left_reach_a, block_right_reach_a,
                           block_top_limit_a, block_bottom_limit_a, next_slot_a, next_left_reach_a, next_right_reach_a,
                           update0_dx_a, update0_dy_a, update1_dx_a, update1_dy_a, update2_dx_a, update2_dy_a}
                         == {est_take_b, luma_write_b, luma_write_slot_b, luma_write_pair_b, cur_take_b, cur_read_b,
                           cur_read_row_b, block_begin_b, block_done_b, next_column_b, next_row_b, next_first_column_b,
                           next_first_row_b, next_last_column_b, next_last_row_b, pipeline_enable_b, candidate_next_b,
                           read_stop_b, block_end_b, start_ready_b, block_slot_b, block_left_reach_b, block_right_reach_b,
                           block_top_limit_b, block_bottom_limit_b, next_slot_b, next_left_reach_b, next_right_reach_b,
                           update0_dx_b, update0_dy_b, update1_dx_b, update1_dy_b, update2_dx_b, update2_dy_b};
  assign flags_as_mutated = (next_right_near_b == ~next_right_near_a)
                            && (block_right_near_b == (begun_q ^ block_right_near_a));

  // One property, so that the prover works on a single output
  always_comb begin
    equal: assert (outputs_equal && flags_as_mutated);
  end

endmodule
