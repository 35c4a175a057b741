// Estimator-side sequencer. It keeps the position of the next block, takes each frame's configuration at the
// frame's first block, and starts a block once its luma columns, its current block and its vector store words
// are there. A running block follows one fixed 82-cycle schedule for both estimators; the two luma windows are
// written together in the schedule's two write slots and in every cycle between blocks.
module memc_seq (
  input  logic              clk,
  input  logic              rst_n,
  // Configuration
  input  logic              est_pending,
  input  logic [7:0]        est_width,
  // Heights above 90 are clamped away, so the top bit is always clear
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]        est_height,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              est_take,
  // Luma window writes
  input  logic              prev_has_beat,
  input  logic              next_has_beat,
  output logic              luma_write,
  output logic [3:0]        luma_write_slot,
  output logic [3:0]        luma_write_pair,
  // Current block
  input  logic              cur_next_full,
  output logic              cur_take,
  output logic              cur_read,
  output logic [2:0]        cur_read_row,
  // Vector store
  input  logic              store_ready,
  output logic              block_begin,
  output logic              block_done,
  output logic [7:0]        next_column,
  output logic [6:0]        next_row,
  output logic              next_first_column,
  output logic              next_first_row,
  output logic              next_last_column,
  output logic              next_last_row,
  // Estimator schedule
  output logic              pipeline_enable,
  output logic              candidate_next,
  output logic              read_stop,
  output logic              block_end,
  output logic              start_ready,
  // Running block
  output logic [3:0]        block_slot,
  output logic [2:0]        block_left_reach,
  output logic [2:0]        block_right_reach,
  output logic              block_right_near,
  output logic signed [4:0] block_top_limit,
  output logic signed [4:0] block_bottom_limit,
  // Next block
  output logic [3:0]        next_slot,
  output logic [2:0]        next_left_reach,
  output logic [2:0]        next_right_reach,
  output logic              next_right_near,
  // Updates of the running block
  output logic signed [3:0] update0_dx,
  output logic signed [2:0] update0_dy,
  output logic signed [3:0] update1_dx,
  output logic signed [2:0] update1_dy,
  output logic signed [3:0] update2_dx,
  output logic signed [2:0] update2_dy
);

  // Schedule cycles
  localparam logic [6:0] SLOT1_FIRST = 7'd32;
  localparam logic [6:0] SLOT1_LAST = 7'd43;
  localparam logic [6:0] SLOT2_FIRST = 7'd76;
  localparam logic [6:0] LAST_READ = 7'd75;
  localparam logic [6:0] LAST_CYCLE = 7'd81;

  // Block schedule state
  logic        running_q;
  logic [6:0]  cycle_q;
  logic        begin_q;
  logic        begin_next;
  logic        can_begin;
  logic        candidate_next_q;
  logic        read_stop_q;
  logic        block_end_q;
  logic        block_done_q;

  // Next block
  logic [7:0]  next_column_q;
  logic [6:0]  next_row_q;
  logic        next_frame_start_q;
  logic [3:0]  next_slot_q;
  logic [7:0]  right_gap;
  logic [6:0]  bottom_gap;
  logic [2:0]  next_left_reach_q;
  logic [2:0]  next_right_reach_q;
  logic        next_right_near_q;
  logic        next_first_column_q;
  logic        next_first_row_q;
  logic        next_last_column_q;
  logic        next_last_row_q;
  logic signed [4:0] next_top_limit_q;
  logic signed [4:0] next_bottom_limit_q;
  logic [2:0]  luma_need_q;

  // Frame start
  logic        take_q;
  logic        taken_q;
  logic [1:0]  settle_q;
  logic        frame_ready;

  // Luma writes
  logic [3:0]  ahead_q;
  logic [3:0]  write_slot_q;
  logic [3:0]  write_pair_q;
  logic        write_cycle_q;
  logic        write_cycle_next;
  logic        reads_pending;
  logic        room;
  logic        column_done;

  // Current block reads
  logic        read0_q;
  logic [2:0]  row0_q;
  logic        read1_q;
  logic [2:0]  row1_q;
  logic        read2_q;
  logic [2:0]  row2_q;

  // Updates
  logic [15:0] update_q;
  logic [15:0] update1;
  logic [15:0] update2;
  logic [15:0] update3;

  function automatic logic [15:0] update_step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // Update table entry as {dy[2:0], dx[3:0]}
  function automatic logic [6:0] update_vector(input logic [3:0] entry);
    case (entry)
      4'd0: return {3'sd0, 4'sd1};
      4'd1: return {3'sd0, -4'sd1};
      4'd2: return {3'sd1, 4'sd0};
      4'd3: return {-3'sd1, 4'sd0};
      4'd4: return {3'sd0, 4'sd2};
      4'd5: return {3'sd0, -4'sd2};
      4'd6: return {3'sd2, 4'sd0};
      4'd7: return {-3'sd2, 4'sd0};
      4'd8: return {3'sd0, 4'sd3};
      4'd9: return {3'sd0, -4'sd3};
      4'd10: return {3'sd1, 4'sd1};
      4'd11: return {-3'sd1, -4'sd1};
      4'd12: return {-3'sd1, 4'sd1};
      4'd13: return {3'sd1, -4'sd1};
      4'd14: return {3'sd0, 4'sd4};
      default: return {3'sd0, -4'sd4};
    endcase
  endfunction

  // Frame start: take the pending set once the last block of the frame before has ended
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q <= 1'b0;
    end else begin
      take_q <= next_frame_start_q & ~taken_q & ~take_q & est_pending & ~running_q & ~begin_q;
    end
  end

  assign est_take = take_q;

  // The active set loads with the take; the next block's limits and the vector store follow two cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
      settle_q <= 2'd0;
    end else if (take_q) begin
      taken_q <= 1'b1;
      settle_q <= 2'd2;
    end else begin
      if (begin_q) begin
        taken_q <= 1'b0;
      end
      if (settle_q != 2'd0) begin
        settle_q <= settle_q - 2'd1;
      end
    end
  end

  assign frame_ready = ~next_frame_start_q | (taken_q & (settle_q == 2'd0));

  // Start conditions
  assign can_begin = frame_ready & (ahead_q >= {1'b0, luma_need_q}) & cur_next_full & store_ready;
  assign begin_next = can_begin & ((~running_q & ~begin_q) | (running_q & (cycle_q == LAST_CYCLE - 7'd1)));
  assign start_ready = can_begin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      begin_q <= 1'b0;
    end else begin
      begin_q <= begin_next;
    end
  end

  assign block_begin = begin_q;
  assign cur_take = begin_q;

  // Block cycle counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      cycle_q <= 7'd0;
    end else if (begin_q) begin
      running_q <= 1'b1;
      cycle_q <= 7'd0;
    end else if (running_q) begin
      running_q <= cycle_q != LAST_CYCLE;
      cycle_q <= cycle_q + 7'd1;
    end
  end

  // Estimator strobes, one cycle ahead of their cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_next_q <= 1'b0;
      read_stop_q <= 1'b0;
      block_end_q <= 1'b0;
      block_done_q <= 1'b0;
    end else begin
      candidate_next_q <= running_q & ((cycle_q == 7'd6) | (cycle_q == 7'd14) | (cycle_q == 7'd22)
                                       | (cycle_q == 7'd42) | (cycle_q == 7'd50) | (cycle_q == 7'd58)
                                       | (cycle_q == 7'd66));
      read_stop_q <= running_q & ((cycle_q == SLOT1_FIRST - 7'd2) | (cycle_q == LAST_READ - 7'd1));
      block_end_q <= running_q & (cycle_q == LAST_CYCLE - 7'd1);
      block_done_q <= block_end_q;
    end
  end

  assign pipeline_enable = running_q | begin_q;
  assign candidate_next = candidate_next_q;
  assign read_stop = read_stop_q;
  assign block_end = block_end_q;
  assign block_done = block_done_q;

  // Next block position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_column_q <= 8'd0;
      next_row_q <= 7'd0;
      next_frame_start_q <= 1'b1;
      next_slot_q <= 4'd0;
    end else if (begin_q) begin
      next_slot_q <= next_slot_q + 4'd1;
      if (next_last_column_q) begin
        next_column_q <= 8'd0;
        if (next_last_row_q) begin
          next_row_q <= 7'd0;
          next_frame_start_q <= 1'b1;
        end else begin
          next_row_q <= next_row_q + 7'd1;
          next_frame_start_q <= 1'b0;
        end
      end else begin
        next_column_q <= next_column_q + 8'd1;
        next_frame_start_q <= 1'b0;
      end
    end
  end

  // Limits of the next block
  assign right_gap = est_width - 8'd1 - next_column_q;
  assign bottom_gap = est_height[6:0] - 7'd1 - next_row_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_left_reach_q <= 3'd0;
      next_right_reach_q <= 3'd0;
      next_right_near_q <= 1'b0;
      next_first_column_q <= 1'b0;
      next_last_column_q <= 1'b0;
      luma_need_q <= 3'd0;
      next_first_row_q <= 1'b0;
      next_last_row_q <= 1'b0;
      next_top_limit_q <= 5'sd0;
      next_bottom_limit_q <= 5'sd0;
    end else begin
      next_left_reach_q <= (next_column_q > 8'd4) ? 3'd4 : next_column_q[2:0];
      next_right_reach_q <= (right_gap > 8'd4) ? 3'd4 : right_gap[2:0];
      next_right_near_q <= right_gap <= 8'd4;
      next_first_column_q <= next_column_q == 8'd0;
      next_last_column_q <= right_gap == 8'd0;
      luma_need_q <= (right_gap > 8'd4) ? 3'd6 : right_gap[2:0] + 3'd1;
      next_first_row_q <= next_row_q == 7'd0;
      next_last_row_q <= bottom_gap == 7'd0;
      if (next_row_q == 7'd0) begin
        next_top_limit_q <= 5'sd0;
      end else if (next_row_q == 7'd1) begin
        next_top_limit_q <= -5'sd8;
      end else begin
        next_top_limit_q <= -5'sd12;
      end
      if (bottom_gap == 7'd0) begin
        next_bottom_limit_q <= 5'sd0;
      end else if (bottom_gap == 7'd1) begin
        next_bottom_limit_q <= 5'sd8;
      end else begin
        next_bottom_limit_q <= 5'sd12;
      end
    end
  end

  assign next_column = next_column_q;
  assign next_row = next_row_q;
  assign next_first_column = next_first_column_q;
  assign next_first_row = next_first_row_q;
  assign next_last_column = next_last_column_q;
  assign next_last_row = next_last_row_q;
  assign next_slot = next_slot_q;
  assign next_left_reach = next_left_reach_q;
  assign next_right_reach = next_right_reach_q;
  assign next_right_near = next_right_near_q;

  // Running block limits
  always_ff @(posedge clk) begin
    if (begin_q) begin
      block_slot <= next_slot_q;
      block_left_reach <= next_left_reach_q;
      block_right_reach <= next_right_reach_q;
      block_right_near <= next_right_near_q;
      block_top_limit <= next_top_limit_q;
      block_bottom_limit <= next_bottom_limit_q;
    end
  end

  // Updates: three steps a block
  assign update1 = update_step(update_q);
  assign update2 = update_step(update1);
  assign update3 = update_step(update2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_q <= 16'hACE1;
    end else if (begin_q) begin
      update_q <= update3;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_q) begin
      {update0_dy, update0_dx} <= update_vector(update1[3:0]);
      {update1_dy, update1_dx} <= update_vector(update2[3:0]);
      {update2_dy, update2_dx} <= update_vector(update3[3:0]);
    end
  end

  // Write cycles: the two slots of a running block and every cycle between blocks
  always_comb begin
    if (begin_q) begin
      write_cycle_next = 1'b0;
    end else if (running_q && (cycle_q != LAST_CYCLE)) begin
      write_cycle_next = ((cycle_q >= SLOT1_FIRST - 7'd1) & (cycle_q <= SLOT1_LAST - 7'd1))
                         | (cycle_q >= SLOT2_FIRST - 7'd1);
    end else begin
      write_cycle_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_cycle_q <= 1'b0;
    end else begin
      write_cycle_q <= write_cycle_next;
    end
  end

  // A column's slot is free once no started block still reads the column sixteen before it
  assign reads_pending = running_q & (cycle_q <= LAST_READ);
  assign room = reads_pending ? (ahead_q <= 4'd10) : (ahead_q <= 4'd11);
  assign luma_write = write_cycle_q & prev_has_beat & next_has_beat & room;
  assign column_done = luma_write & (write_pair_q == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot_q <= 4'd0;
      write_pair_q <= 4'd0;
      ahead_q <= 4'd0;
    end else begin
      if (luma_write) begin
        write_pair_q <= write_pair_q + 4'd1;
      end
      if (column_done) begin
        write_slot_q <= write_slot_q + 4'd1;
      end
      if (column_done && !begin_q) begin
        ahead_q <= ahead_q + 4'd1;
      end else if (!column_done && begin_q) begin
        ahead_q <= ahead_q - 4'd1;
      end
    end
  end

  assign luma_write_slot = write_slot_q;
  assign luma_write_pair = write_pair_q;

  // Current block row at the second read stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0_q <= 1'b0;
      read1_q <= 1'b0;
      read2_q <= 1'b0;
    end else begin
      read0_q <= begin_q | (running_q & ((cycle_q < SLOT1_FIRST - 7'd1)
                                         | ((cycle_q >= SLOT1_LAST) & (cycle_q < LAST_READ))));
      read1_q <= read0_q;
      read2_q <= read1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_q) begin
      row0_q <= 3'd0;
    end else if (read0_q) begin
      row0_q <= row0_q + 3'd1;
    end
    row1_q <= row0_q;
    row2_q <= row1_q;
  end

  assign cur_read = read2_q;
  assign cur_read_row = row2_q;

  // A write slot never holds a window read
  assert property (@(posedge clk) !(luma_write && read0_q));

endmodule
