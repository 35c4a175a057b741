// Candidates of one estimator and its window read requests. While one candidate is read, eight rows in
// eight cycles, a three-stage pipeline prepares the next one: its vector before clamping, the clamped
// vector, and its read address (ring slot, first row, byte offset). During the last candidate it prepares
// the next block's left candidate, so that the next block's first read follows as soon as the zero
// candidate has been compared. The read requests are control state on the free-running clock; the
// preparation stages run on the estimator's gated clock.
module memc_cand (
  input  logic              clk,
  input  logic              pipeline_clk,
  input  logic              rst_n,
  // Schedule
  input  logic              block_begin,
  input  logic              candidate_next,
  input  logic              read_stop,
  input  logic              block_end,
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
  // Neighbour vectors, {dy[4:0], dx[6:0]}
  input  logic [11:0]       upper_vector,
  input  logic [11:0]       temporal1_vector,
  input  logic [11:0]       temporal2_vector,
  input  logic [11:0]       best_vector,
  input  logic              zero_better,
  // Window read
  output logic              read_valid,
  output logic [3:0]        read_slot,
  output logic [4:0]        read_row,
  output logic [3:0]        read_offset,
  output logic [2:0]        read_candidate,
  output logic [2:0]        read_index,
  // Vector of the candidate at E6
  output logic [11:0]       evaluate_vector
);

  localparam logic [4:0] TOP_ROW = 5'd12;

  // Read state
  logic        read_valid_q;
  logic [3:0]  read_slot_q;
  logic [4:0]  read_row_q;
  logic [3:0]  read_offset_q;
  logic [2:0]  read_candidate_q;
  logic [2:0]  read_index_q;
  logic [11:0] vector_q;
  logic [11:0] evaluate_q;
  logic [11:0] left_q;

  // Preparation
  logic [2:0]        target;
  logic [11:0]       source;
  logic signed [3:0] delta_dx;
  logic signed [2:0] delta_dy;
  logic              source_next;
  logic signed [6:0] raw_dx;
  logic signed [4:0] raw_dy;
  logic signed [6:0] prepare1_dx_q;
  logic signed [4:0] prepare1_dy_q;
  logic              prepare1_next_q;
  logic [2:0]        prepare1_left_reach;
  logic [2:0]        prepare1_right_reach;
  logic signed [6:0] low_dx;
  logic signed [6:0] high_dx;
  logic signed [6:0] clamped_dx;
  logic signed [4:0] clamped_dy;
  logic signed [6:0] prepare2_dx_q;
  logic signed [4:0] prepare2_dy_q;
  logic              prepare2_next_q;
  logic [3:0]        prepare2_slot;
  logic [2:0]        prepare2_right_reach;
  logic              prepare2_right_near;
  logic signed [3:0] step;
  logic              at_last;
  logic [3:0]        prepare3_slot_q;
  logic [4:0]        prepare3_row_q;
  logic [3:0]        prepare3_offset_q;
  logic [11:0]       prepare3_vector_q;
  logic [3:0]        zero_slot;

  // Preparation stage 1: the candidate after the current one; during the zero candidate, the next block's left
  assign target = read_candidate_q + 3'd1;

  always_comb begin
    source = 12'd0;
    delta_dx = 4'sd0;
    delta_dy = 3'sd0;
    source_next = 1'b0;
    case (target)
      3'd0: begin
        source = next_first_column ? 12'd0 : best_vector;
        source_next = 1'b1;
      end
      3'd1: begin
        source = upper_vector;
      end
      3'd2: begin
        source = temporal1_vector;
      end
      3'd3: begin
        source = temporal2_vector;
      end
      3'd4: begin
        source = left_q;
        delta_dx = update0_dx;
        delta_dy = update0_dy;
      end
      3'd5: begin
        source = upper_vector;
        delta_dx = update1_dx;
        delta_dy = update1_dy;
      end
      3'd6: begin
        source = left_q;
        delta_dx = update2_dx;
        delta_dy = update2_dy;
      end
      default: begin
        source = 12'd0;
      end
    endcase
  end

  assign raw_dx = signed'(source[6:0]) + 7'(delta_dx);
  assign raw_dy = signed'(source[11:7]) + 5'(delta_dy);

  always_ff @(posedge pipeline_clk) begin
    prepare1_dx_q <= raw_dx;
    prepare1_dy_q <= raw_dy;
    prepare1_next_q <= source_next;
  end

  // Preparation stage 2: clamp to the vector range and the frame
  assign prepare1_left_reach = prepare1_next_q ? next_left_reach : block_left_reach;
  assign prepare1_right_reach = prepare1_next_q ? next_right_reach : block_right_reach;
  assign low_dx = -signed'({1'b0, prepare1_left_reach, 3'b000});
  assign high_dx = signed'({1'b0, prepare1_right_reach, 3'b000});

  always_comb begin
    if (prepare1_dx_q < low_dx) begin
      clamped_dx = low_dx;
    end else if (prepare1_dx_q > high_dx) begin
      clamped_dx = high_dx;
    end else begin
      clamped_dx = prepare1_dx_q;
    end
    if (prepare1_dy_q < block_top_limit) begin
      clamped_dy = block_top_limit;
    end else if (prepare1_dy_q > block_bottom_limit) begin
      clamped_dy = block_bottom_limit;
    end else begin
      clamped_dy = prepare1_dy_q;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    prepare2_dx_q <= clamped_dx;
    prepare2_dy_q <= clamped_dy;
    prepare2_next_q <= prepare1_next_q;
  end

  // Preparation stage 3: columns c = min(x div 8, W - 2) and c + 1 of the block's row, byte offset x - 8c
  assign prepare2_slot = prepare2_next_q ? next_slot : block_slot;
  assign prepare2_right_reach = prepare2_next_q ? next_right_reach : block_right_reach;
  assign prepare2_right_near = prepare2_next_q ? next_right_near : block_right_near;
  assign step = prepare2_dx_q[6:3];
  assign at_last = prepare2_right_near & (step == signed'({1'b0, prepare2_right_reach}));

  always_ff @(posedge pipeline_clk) begin
    prepare3_slot_q <= prepare2_slot + step - {3'd0, at_last};
    prepare3_offset_q <= at_last ? 4'd8 : {1'b0, prepare2_dx_q[2:0]};
    prepare3_row_q <= TOP_ROW + prepare2_dy_q;
    prepare3_vector_q <= {prepare2_dy_q, prepare2_dx_q};
  end

  // The zero vector of the next block reads its last two columns when it is the last of its row
  assign zero_slot = next_slot - {3'd0, next_last_column};

  // Read requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_slot_q <= 4'd0;
      read_row_q <= TOP_ROW;
      read_offset_q <= 4'd0;
      read_candidate_q <= 3'd0;
      read_index_q <= 3'd0;
      vector_q <= 12'd0;
      left_q <= 12'd0;
    end else if (block_end) begin
      // Next block's first read: its left candidate, which is zero when the zero candidate wins
      read_valid_q <= block_begin;
      read_candidate_q <= 3'd0;
      read_index_q <= 3'd0;
      if (zero_better) begin
        read_slot_q <= zero_slot;
        read_row_q <= TOP_ROW;
        read_offset_q <= {next_last_column, 3'b000};
        vector_q <= 12'd0;
      end else begin
        read_slot_q <= prepare3_slot_q;
        read_row_q <= prepare3_row_q;
        read_offset_q <= prepare3_offset_q;
        vector_q <= prepare3_vector_q;
      end
      if (next_first_column || zero_better) begin
        left_q <= 12'd0;
      end else begin
        left_q <= best_vector;
      end
    end else if (block_begin) begin
      read_valid_q <= 1'b1;
    end else if (candidate_next) begin
      read_valid_q <= 1'b1;
      read_slot_q <= prepare3_slot_q;
      read_row_q <= prepare3_row_q;
      read_offset_q <= prepare3_offset_q;
      read_candidate_q <= target;
      read_index_q <= 3'd0;
      vector_q <= prepare3_vector_q;
    end else if (read_stop) begin
      read_valid_q <= 1'b0;
    end else if (read_valid_q) begin
      read_row_q <= read_row_q + 5'd1;
      read_index_q <= read_index_q + 3'd1;
    end
  end

  // Vector of the candidate whose last row is read, kept until its compare at E6
  always_ff @(posedge pipeline_clk) begin
    if (read_valid_q && (read_index_q == 3'd7)) begin
      evaluate_q <= vector_q;
    end
  end

  assign read_valid = read_valid_q;
  assign read_slot = read_slot_q;
  assign read_row = read_row_q;
  assign read_offset = read_offset_q;
  assign read_candidate = read_candidate_q;
  assign read_index = read_index_q;
  assign evaluate_vector = evaluate_q;

endmodule
