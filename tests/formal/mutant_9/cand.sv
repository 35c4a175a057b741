// Proof of mutant 9, candidate part. The configuration, the sequencer and one estimator run as in memc from free
// inputs (tests/formal/mutant_9/scope.sv). A second candidate unit (memc_cand__gate, unchanged) takes exactly the
// inputs of the estimator's own, except two. It takes the right-edge flags as the mutated sequencer gives them
// (sequencer part, seq.sv): the next block's flag inverted, and the running block's flag inverted once a block has
// begun (that flag has no reset and loads only at a block's begin, so before the first begin both sequencers hold
// their common start value). Its compare result (zero_better) is the original's at block ends, where the
// estimator part (est.sv) shows it equal, and free otherwise. All its outputs but the read column and offset must
// equal the original's at every step, and its read column and offset must give the same byte position
// 8 x column + offset (modulo the 128 bytes of the ring), with offsets of at most 8. The original must also never
// read the window in a luma write cycle, which the window part (window.sv) takes as given, and every block end
// must fall in a step with a valid E6 stage, which the estimator part takes as given.
module mutant9_cand_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        config_valid,
  input  logic [71:0] config_data,
  input  logic        block_header,
  input  logic        int_take,
  input  logic        prev_has_beat,
  input  logic        next_has_beat,
  input  logic        cur_next_full,
  input  logic        store_ready,
  input  logic [11:0] upper_vector,
  input  logic [11:0] temporal1_vector,
  input  logic [11:0] temporal2_vector,
  input  logic [63:0] read_data,
  input  logic [63:0] cur_row_data,
  input  logic        zero_better_other
);

  logic         reads_equal;
  logic         position_equal;
  logic         no_write_in_read;
  logic         begun_q;
  logic         end_compared;
  logic [91:0]  seq_observed;
  logic [92:0]  cfg_observed;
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
  logic [6:0]   position_gold;
  logic [6:0]   position_other;

  // Set by the first block begin; like the flag it follows, never reset
  always_ff @(posedge clk) begin
    begun_q <= begun_q | u_scope.u_seq_est.u_seq.block_begin;
  end

  mutant9_scope u_scope (
    .*,
    .read_slot   (scope_read_slot),
    .read_offset (scope_read_offset)
  );

  memc_cand__gate u_mutant (
    .clk                (u_scope.u_seq_est.u_est.u_cand.clk),
    .pipeline_clk       (u_scope.u_seq_est.u_est.u_cand.pipeline_clk),
    .rst_n              (u_scope.u_seq_est.u_est.u_cand.rst_n),
    .block_begin        (u_scope.u_seq_est.u_est.u_cand.block_begin),
    .candidate_next     (u_scope.u_seq_est.u_est.u_cand.candidate_next),
    .read_stop          (u_scope.u_seq_est.u_est.u_cand.read_stop),
    .block_end          (u_scope.u_seq_est.u_est.u_cand.block_end),
    .block_slot         (u_scope.u_seq_est.u_est.u_cand.block_slot),
    .block_left_reach   (u_scope.u_seq_est.u_est.u_cand.block_left_reach),
    .block_right_reach  (u_scope.u_seq_est.u_est.u_cand.block_right_reach),
    .block_right_near   (begun_q ^ u_scope.u_seq_est.u_est.u_cand.block_right_near),
    .block_top_limit    (u_scope.u_seq_est.u_est.u_cand.block_top_limit),
    .block_bottom_limit (u_scope.u_seq_est.u_est.u_cand.block_bottom_limit),
    .next_slot          (u_scope.u_seq_est.u_est.u_cand.next_slot),
    .next_first_column  (u_scope.u_seq_est.u_est.u_cand.next_first_column),
    .next_last_column   (u_scope.u_seq_est.u_est.u_cand.next_last_column),
    .next_left_reach    (u_scope.u_seq_est.u_est.u_cand.next_left_reach),
    .next_right_reach   (u_scope.u_seq_est.u_est.u_cand.next_right_reach),
    .next_right_near    (~u_scope.u_seq_est.u_est.u_cand.next_right_near),
    .update0_dx         (u_scope.u_seq_est.u_est.u_cand.update0_dx),
    .update0_dy         (u_scope.u_seq_est.u_est.u_cand.update0_dy),
    .update1_dx         (u_scope.u_seq_est.u_est.u_cand.update1_dx),
    .update1_dy         (u_scope.u_seq_est.u_est.u_cand.update1_dy),
    .update2_dx         (u_scope.u_seq_est.u_est.u_cand.update2_dx),
    .update2_dy         (u_scope.u_seq_est.u_est.u_cand.update2_dy),
    .upper_vector       (u_scope.u_seq_est.u_est.u_cand.upper_vector),
    .temporal1_vector   (u_scope.u_seq_est.u_est.u_cand.temporal1_vector),
    .temporal2_vector   (u_scope.u_seq_est.u_est.u_cand.temporal2_vector),
    .best_vector        (u_scope.u_seq_est.u_est.u_cand.best_vector),
    .zero_better        (u_scope.u_seq_est.u_est.u_cand.block_end ? u_scope.u_seq_est.u_est.u_cand.zero_better
                                                                  : zero_better_other),
    .read_valid         (read_valid),
    .read_slot          (read_slot),
    .read_row           (read_row),
    .read_offset        (read_offset),
    .read_candidate     (read_candidate),
    .read_index         (read_index),
    .evaluate_vector    (evaluate_vector)
  );

  assign position_gold = {u_scope.u_seq_est.u_est.u_cand.read_slot, 3'b000} + {3'b000, u_scope.u_seq_est.u_est.u_cand.read_offset};
  assign position_other = {read_slot, 3'b000} + {3'b000, read_offset};

  // One step of the formal model is one clk cycle, in which the clock-gate latches are open
  always_comb begin
    clock_low: assume (!clk);
  end

  // MEMC interface and function, Ports: scan_en is 0 in functional operation
  always_comb begin
    no_scan_shift: assume (!scan_en);
  end

  assign reads_equal = {read_valid, read_row, read_candidate, read_index, evaluate_vector}
                       == {u_scope.u_seq_est.u_est.u_cand.read_valid, u_scope.u_seq_est.u_est.u_cand.read_row,
                           u_scope.u_seq_est.u_est.u_cand.read_candidate, u_scope.u_seq_est.u_est.u_cand.read_index,
                           u_scope.u_seq_est.u_est.u_cand.evaluate_vector};
  assign position_equal = (position_other == position_gold) && (read_offset <= 4'd8)
                          && (u_scope.u_seq_est.u_est.u_cand.read_offset <= 4'd8);
  assign no_write_in_read = !(u_scope.u_seq_est.u_est.read_valid && u_scope.u_seq_est.luma_write);
  assign end_compared = !u_scope.u_seq_est.u_est.block_end || u_scope.u_seq_est.u_est.tag_valid_q[6];

  // One property, so that the prover works on a single output
  always_comb begin
    equal: assert (reads_equal && position_equal && no_write_in_read && end_compared);
  end

endmodule
