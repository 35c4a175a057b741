// Proof scope of mutants 6 and 9: the estimator-side sequencer and one estimator, connected as in memc. Every
// other input is left free. The outputs of both modules are gathered in groups, so that a proof can leave out
// those that a mutant is allowed to change: the sequencer's right-edge flags, which only the estimators read,
// and the estimator's read column and byte offset, which only the luma window reads.
module seq_est_scope (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // Sequencer inputs
  input  logic        est_pending,
  input  logic [7:0]  est_width,
  input  logic [7:0]  est_height,
  input  logic        prev_has_beat,
  input  logic        next_has_beat,
  input  logic        cur_next_full,
  input  logic        store_ready,
  // Estimator inputs
  input  logic [7:0]  penalty_temporal,
  input  logic [7:0]  penalty_update,
  input  logic [11:0] upper_vector,
  input  logic [11:0] temporal1_vector,
  input  logic [11:0] temporal2_vector,
  input  logic [63:0] read_data,
  input  logic [63:0] cur_row_data,
  // Outputs of both modules
  output logic [91:0]  seq_observed,
  output logic [1:0]   right_near,
  output logic [5:0]   est_reads,
  output logic [3:0]   read_slot,
  output logic [3:0]   read_offset,
  output logic [25:0]  est_result
);

  logic              est_take;
  logic              luma_write;
  logic [3:0]        luma_write_slot;
  logic [3:0]        luma_write_pair;
  logic              cur_take;
  logic              cur_read;
  logic [2:0]        cur_read_row;
  logic              block_begin;
  logic              block_done;
  logic [7:0]        next_column;
  logic [6:0]        next_row;
  logic              next_first_column;
  logic              next_first_row;
  logic              next_last_column;
  logic              next_last_row;
  logic              pipeline_enable;
  logic              candidate_next;
  logic              read_stop;
  logic              block_end;
  logic              start_ready;
  logic [3:0]        block_slot;
  logic [2:0]        block_left_reach;
  logic [2:0]        block_right_reach;
  logic              block_right_near;
  logic signed [4:0] block_top_limit;
  logic signed [4:0] block_bottom_limit;
  logic [3:0]        next_slot;
  logic [2:0]        next_left_reach;
  logic [2:0]        next_right_reach;
  logic              next_right_near;
  logic signed [3:0] update0_dx;
  logic signed [2:0] update0_dy;
  logic signed [3:0] update1_dx;
  logic signed [2:0] update1_dy;
  logic signed [3:0] update2_dx;
  logic signed [2:0] update2_dy;
  logic              read_valid;
  logic [4:0]        read_row;
  logic [11:0]       best_vector;
  logic [13:0]       best_sad;

  memc_seq u_seq (
    .clk                (clk),
    .rst_n              (rst_n),
    .est_pending        (est_pending),
    .est_width          (est_width),
    .est_height         (est_height),
    .est_take           (est_take),
    .prev_has_beat      (prev_has_beat),
    .next_has_beat      (next_has_beat),
    .luma_write         (luma_write),
    .luma_write_slot    (luma_write_slot),
    .luma_write_pair    (luma_write_pair),
    .cur_next_full      (cur_next_full),
    .cur_take           (cur_take),
    .cur_read           (cur_read),
    .cur_read_row       (cur_read_row),
    .store_ready        (store_ready),
    .block_begin        (block_begin),
    .block_done         (block_done),
    .next_column        (next_column),
    .next_row           (next_row),
    .next_first_column  (next_first_column),
    .next_first_row     (next_first_row),
    .next_last_column   (next_last_column),
    .next_last_row      (next_last_row),
    .pipeline_enable    (pipeline_enable),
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
    .next_left_reach    (next_left_reach),
    .next_right_reach   (next_right_reach),
    .next_right_near    (next_right_near),
    .update0_dx         (update0_dx),
    .update0_dy         (update0_dy),
    .update1_dx         (update1_dx),
    .update1_dy         (update1_dy),
    .update2_dx         (update2_dx),
    .update2_dy         (update2_dy)
  );

  memc_est #(
    .LANES (8)
  ) u_est (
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
    .read_valid         (read_valid),
    .read_slot          (read_slot),
    .read_row           (read_row),
    .read_offset        (read_offset),
    .read_data          (read_data),
    .cur_row_data       (cur_row_data),
    .best_vector        (best_vector),
    .best_sad           (best_sad)
  );

  assign seq_observed = {
    est_take, luma_write, luma_write_slot, luma_write_pair, cur_take, cur_read, cur_read_row, block_begin,
    block_done, next_column, next_row, next_first_column, next_first_row, next_last_column, next_last_row,
    pipeline_enable, candidate_next, read_stop, block_end, start_ready, block_slot, block_left_reach,
    block_right_reach, block_top_limit, block_bottom_limit, next_slot, next_left_reach, next_right_reach,
    update0_dx, update0_dy, update1_dx, update1_dy, update2_dx, update2_dy
  };
  assign right_near = {next_right_near, block_right_near};
  assign est_reads = {read_valid, read_row};
  assign est_result = {best_vector, best_sad};

endmodule
