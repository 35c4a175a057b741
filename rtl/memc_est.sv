// One estimator: eight candidate vectors a block, each read from the window as eight aligned rows and
// matched against the current block. The read issued at E0 passes the memory (E1) and the aligner (E2);
// then come the absolute differences (E3), the row sum (E4), the accumulation with the penalty (E5) and the
// compare (E6). The pipeline never stalls; its registers run on a clock gated by the sequencer's block enable,
// while the read requests and the stage valid bits stay on the free-running clock.
module memc_est #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  // Schedule
  input  logic              pipeline_enable,
  input  logic              block_begin,
  input  logic              candidate_next,
  input  logic              read_stop,
  input  logic              block_end,
  input  logic              start_ready,
  // Running block
  input  logic [3:0]        block_slot,
  input  logic [2:0]        block_left_reach,
  input  logic [2:0]        block_right_reach,
  input  logic              block_right_near,
  input  logic signed [4:0] block_top_limit,
  input  logic signed [4:0] block_bottom_limit,
  // Next block
  input  logic [3:0]        next_slot,
  input  logic              next_first_column,
  input  logic              next_last_column,
  input  logic [2:0]        next_left_reach,
  input  logic [2:0]        next_right_reach,
  input  logic              next_right_near,
  // Updates
  input  logic signed [3:0] update0_dx,
  input  logic signed [2:0] update0_dy,
  input  logic signed [3:0] update1_dx,
  input  logic signed [2:0] update1_dy,
  input  logic signed [3:0] update2_dx,
  input  logic signed [2:0] update2_dy,
  // Penalties
  input  logic [7:0]        penalty_temporal,
  input  logic [7:0]        penalty_update,
  // Neighbour vectors from the vector store
  input  logic [11:0]       upper_vector,
  input  logic [11:0]       temporal1_vector,
  input  logic [11:0]       temporal2_vector,
  // Window
  output logic              read_valid,
  output logic [3:0]        read_slot,
  output logic [4:0]        read_row,
  output logic [3:0]        read_offset,
  input  logic [8*LANES-1:0] read_data,
  // Current block row
  input  logic [8*LANES-1:0] cur_row_data,
  // Result
  output logic [11:0]       best_vector,
  output logic [13:0]       best_sad
);

  localparam int STAGES = 6;

  logic              pipeline_clk;
  logic [2:0]        read_candidate;
  logic [2:0]        read_index;
  logic [11:0]       evaluate_vector;
  logic [STAGES:1]   tag_valid_q;
  logic [STAGES-1:1] tag_first_q;
  logic [STAGES:1]   tag_last_q;
  logic [2:0]        tag_candidate_q [STAGES:1];
  logic [7:0]        penalty;
  logic [13:0]       sad;
  logic [14:0]       cost;
  logic              better;
  logic [3:0]        gap_cycles_q;
  logic              gap_armed_q;

  // Pipeline clock gate
  kit_icg u_gate (
    .clk     (clk),
    .en      (pipeline_enable),
    .test_en (scan_en),
    .gclk    (pipeline_clk)
  );

  // Candidates and reads
  memc_cand u_cand (
    .clk                (clk),
    .pipeline_clk           (pipeline_clk),
    .rst_n              (rst_n),
    .block_begin        (block_begin),
    .candidate_next     (candidate_next),
    .read_stop          (read_stop),
    .block_end          (block_end),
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
    .upper_vector       (upper_vector),
    .temporal1_vector   (temporal1_vector),
    .temporal2_vector   (temporal2_vector),
    .best_vector        (best_vector),
    .zero_better        (better),
    .read_valid         (read_valid),
    .read_slot          (read_slot),
    .read_row           (read_row),
    .read_offset        (read_offset),
    .read_candidate     (read_candidate),
    .read_index         (read_index),
    .evaluate_vector    (evaluate_vector)
  );

  // Stage tags E1 to E6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[STAGES-1:1], read_valid};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    tag_first_q <= {tag_first_q[STAGES-2:1], read_index == 3'd0};
    tag_last_q <= {tag_last_q[STAGES-1:1], read_index == 3'd7};
    tag_candidate_q[1] <= read_candidate;
    for (int stage = 2; stage <= STAGES; stage++) begin
      tag_candidate_q[stage] <= tag_candidate_q[stage - 1];
    end
  end

  // Penalty at E5
  always_comb begin
    case (tag_candidate_q[5])
      3'd2, 3'd3: penalty = penalty_temporal;
      3'd4, 3'd5, 3'd6: penalty = penalty_update;
      default: penalty = 8'd0;
    endcase
  end

  // SAD lanes
  memc_sad #(
    .LANES (LANES)
  ) u_sad (
    .clk       (pipeline_clk),
    .reference (read_data),
    .current   (cur_row_data),
    .first_row (tag_first_q[5]),
    .penalty   (penalty),
    .sad       (sad),
    .cost      (cost)
  );

  // Compare and select
  memc_best u_best (
    .clk             (pipeline_clk),
    .evaluate        (tag_valid_q[6] & tag_last_q[6]),
    .first_candidate (tag_candidate_q[6] == 3'd0),
    .cost            (cost),
    .sad             (sad),
    .vector          (evaluate_vector),
    .better          (better),
    .best_vector     (best_vector),
    .best_sad        (best_sad)
  );

  // Gap from a block's last window read to the next block's first read, counted in cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_cycles_q <= 4'd0;
      gap_armed_q <= 1'b0;
    end else begin
      if (read_valid) begin
        gap_cycles_q <= 4'd1;
      end else if (gap_cycles_q != 4'd15) begin
        gap_cycles_q <= gap_cycles_q + 4'd1;
      end
      if (read_valid) begin
        gap_armed_q <= 1'b0;
      end else if (block_end && start_ready) begin
        gap_armed_q <= 1'b1;
      end
    end
  end

  // When the next block can start at a block's end, its first read follows the last read within 10 cycles
  next_block_read_gap: assert property (@(posedge clk) !gap_armed_q || (gap_cycles_q <= 4'd10));

endmodule
