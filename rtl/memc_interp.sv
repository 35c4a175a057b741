// Half-pel interpolator and block counter of the interpolator side. For each block it takes the vector
// words of the block and its neighbours from the vector queue, has the classifier judge them, and works out
// from the forward vector where the current-side and next-side samples lie in the 4:2:2 windows. A block
// then runs for 46 cycles: it reads the 9 source rows of each window (two read cycles a row, every fourth
// cycle), sums each row horizontally, and from cycle 10 on combines two rows into one output pair a cycle.
module memc_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // Configuration of the interpolator side
  input  logic        int_pending,
  output logic        int_take,
  input  logic [7:0]  int_width,
  input  logic [7:0]  int_height,
  // Vector queue; the backward vector is not used here
  input  logic        vq_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] vq_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        vq_ready,
  // Classifier
  output logic        class_valid,
  output logic [6:0]  class_left_dx,
  output logic [4:0]  class_left_dy,
  output logic [6:0]  class_right_dx,
  output logic [4:0]  class_right_dy,
  output logic [13:0] class_fwd_sad,
  output logic [13:0] class_bwd_sad,
  input  logic        class_done,
  input  logic        class_covering,
  input  logic        class_uncovering,
  // Write cycles of both 4:2:2 windows
  input  logic        cur_write_ready,
  input  logic        nxt_write_ready,
  input  logic        cur_column_written,
  input  logic        nxt_column_written,
  output logic        write_grant,
  // Reads of both 4:2:2 windows
  output logic        read_enable,
  output logic [4:0]  cur_read_row,
  output logic [4:0]  cur_read_word,
  input  logic [63:0] cur_read_first,
  input  logic [63:0] cur_read_second,
  output logic [4:0]  nxt_read_row,
  output logic [4:0]  nxt_read_word,
  input  logic [63:0] nxt_read_first,
  input  logic [63:0] nxt_read_second,
  // Panel FIFO
  output logic        pair_valid,
  output logic [31:0] pair_data,
  input  logic [8:0]  fifo_free
);

  // Frame states
  localparam logic [1:0] FrameWait = 2'd0;
  localparam logic [1:0] FrameLoad = 2'd1;
  localparam logic [1:0] FrameRun = 2'd2;

  // Block schedule
  localparam logic [5:0] LastRequest = 6'd33;
  localparam logic [5:0] ReadsDone = 6'd34;
  localparam logic [5:0] LastFirstHalf = 6'd35;
  localparam logic [5:0] LastSecondHalf = 6'd36;
  localparam logic [5:0] LastShift = 6'd37;
  localparam logic [5:0] FirstPair = 6'd10;
  localparam logic [5:0] LastPair = 6'd41;
  localparam logic [5:0] BlockEnd = 6'd45;

  // A column takes the ring slot of the column 12 before it, which blocks up to 10 before it may read:
  // it is written only once at most 9 columns are ahead of the oldest block still reading.
  localparam logic [3:0] OpenLimit = 4'd10;

  // Frame and block position
  logic [1:0]  frame_state;
  logic [7:0]  columns_left;
  logic [7:0]  rows_left;
  logic [1:0]  column_small;
  logic        row_first;
  logic [4:0]  ring_word;

  // Vector words: fields 51..12 of the block's own word and of its right neighbour, and the left vector
  logic [39:0] word_entry [2];
  logic [1:0]  word_count;
  logic        word_write_select;
  logic        word_read_select;
  logic [39:0] own_word;
  logic [11:0] right_vector;
  logic [6:0]  own_dx;
  logic [4:0]  own_dy;
  logic [6:0]  right_dx;
  logic [4:0]  right_dy;
  logic [6:0]  left_dx;
  logic [4:0]  left_dy;
  logic        own_present;
  logic        right_present;
  logic        vq_accept;
  logic        last_column;

  // Preparation
  logic        prepare_now;
  logic        prepare_busy;
  logic        prepared_valid;
  logic signed [5:0] stage_luma_offset [2];
  logic signed [4:0] stage_chroma_offset [2];
  logic signed [3:0] stage_row_offset [2];
  logic signed [3:0] stage_low_delta;
  logic signed [3:0] stage_high_delta;
  logic        stage_fx;
  logic        stage_fxc;
  logic        stage_fy;
  logic [2:0]  stage_need;
  logic [4:0]  stage_ring_word;
  logic        stage_top;
  logic        stage_bottom;
  logic signed [5:0] chroma_twice [2];
  logic signed [5:0] offset_minimum [2];
  logic signed [3:0] offset_words [2];
  logic signed [3:0] delta_low [2];
  logic signed [3:0] delta [2];
  logic signed [6:0] luma_relative [2];
  logic signed [5:0] chroma_relative [2];
  logic signed [5:0] word_sum [2];
  logic [4:0]  word_base [2];
  logic signed [4:0] row_base [2];

  // Prepared block
  logic signed [6:0] prepared_luma_relative [2];
  logic signed [5:0] prepared_chroma_relative [2];
  logic [4:0]  prepared_word_base [2];
  logic signed [4:0] prepared_row_base [2];
  logic        prepared_fx;
  logic        prepared_fxc;
  logic        prepared_fy;
  logic [2:0]  prepared_need;
  logic        prepared_top;
  logic        prepared_bottom;
  logic        prepared_covering;
  logic        prepared_uncovering;

  // Running block
  logic [3:0]  active_luma_select [2][9];
  logic [2:0]  active_chroma_select [2][5];
  logic [4:0]  active_word_base [2];
  logic signed [4:0] active_row_base [2];
  logic        active_fx;
  logic        active_fxc;
  logic        active_fy;
  logic        active_top;
  logic        active_bottom;
  logic        active_covering;
  logic        active_uncovering;
  logic        running;
  logic [5:0]  count;
  logic        start;
  logic        block_end;

  // Window columns
  logic [3:0]  columns_ahead;
  logic [3:0]  columns_open;
  logic        reads_done;

  // Schedule
  logic        request;
  logic signed [5:0] source_row;
  logic signed [5:0] row_sum [2];
  logic signed [5:0] row_low;
  logic signed [5:0] row_high;
  logic [4:0]  row_clamped [2];
  logic [4:0]  word_next [2];
  logic [4:0]  word_request [2];
  logic        load_first;
  logic        load_second;
  logic        shift;
  logic        pair_stage;
  logic        vertical_valid;
  logic        pipe_clk;

  // Samples
  logic [127:0] read_words [2];
  logic signed [6:0] luma_position [2][9];
  logic signed [5:0] chroma_position [2][5];
  logic [3:0]  luma_select [2][9];
  logic [2:0]  chroma_select [2][5];
  logic [7:0]  raw_luma [2][9];
  logic [7:0]  raw_cb [2][5];
  logic [7:0]  raw_cr [2][5];
  logic [8:0]  sum_luma [2][8];
  logic [8:0]  sum_cb [2][4];
  logic [8:0]  sum_cr [2][4];
  logic [8:0]  upper_luma [2][8];
  logic [8:0]  upper_cb [2][4];
  logic [8:0]  upper_cr [2][4];
  logic [8:0]  lower_luma [2][8];
  logic [8:0]  lower_cb [2][4];
  logic [8:0]  lower_cr [2][4];
  logic [9:0]  vertical_sum [2][4];
  logic [7:0]  side_value [2][4];
  logic [8:0]  blend_sum [4];
  logic [7:0]  blend_value [4];

  // Two-entry queue of vector words; preparing a block moves its own word out
  assign own_present = word_count != 2'd0;
  assign right_present = word_count == 2'd2;
  assign vq_ready = ~right_present;
  assign vq_accept = vq_valid & ~right_present;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= 2'd0;
      word_write_select <= 1'b0;
      word_read_select <= 1'b0;
    end else begin
      word_count <= word_count + {1'b0, vq_accept} - {1'b0, prepare_now};
      if (vq_accept) begin
        word_write_select <= ~word_write_select;
      end
      if (prepare_now) begin
        word_read_select <= ~word_read_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vq_accept) begin
      word_entry[word_write_select] <= vq_data[51:12];
    end
    if (prepare_now) begin
      left_dx <= own_dx;
      left_dy <= own_dy;
    end
  end

  // Fields: bwd_sad 25..12, fwd_dx 32..26, fwd_dy 37..33, fwd_sad 51..38
  assign own_word = word_entry[word_read_select];
  assign right_vector = word_entry[~word_read_select][25:14];
  assign own_dx = own_word[20:14];
  assign own_dy = own_word[25:21];
  assign right_dx = right_vector[6:0];
  assign right_dy = right_vector[11:7];

  // Frame start: take the configuration, then load the position counters from it
  assign int_take = (frame_state == FrameWait) & int_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= FrameWait;
      columns_left <= 8'd0;
      last_column <= 1'b0;
      rows_left <= 8'd0;
      column_small <= 2'd0;
      row_first <= 1'b1;
      ring_word <= 5'd0;
    end else begin
      case (frame_state)
        FrameWait: begin
          if (int_pending) begin
            frame_state <= FrameLoad;
          end
        end
        FrameLoad: begin
          frame_state <= FrameRun;
          columns_left <= int_width - 8'd1;
          last_column <= 1'b0;
          rows_left <= int_height - 8'd1;
          column_small <= 2'd0;
          row_first <= 1'b1;
        end
        default: begin
          if (prepare_now) begin
            ring_word <= (ring_word == 5'd22) ? 5'd0 : ring_word + 5'd2;
            if (last_column) begin
              columns_left <= int_width - 8'd1;
              last_column <= 1'b0;
              column_small <= 2'd0;
              row_first <= 1'b0;
              rows_left <= rows_left - 8'd1;
              if (rows_left == 8'd0) begin
                frame_state <= FrameWait;
              end
            end else begin
              columns_left <= columns_left - 8'd1;
              last_column <= columns_left == 8'd1;
              column_small <= (column_small == 2'd2) ? 2'd2 : column_small + 2'd1;
            end
          end
        end
      endcase
    end
  end

  // Preparation of the next block: classifier and sample offsets
  assign prepare_now = (frame_state == FrameRun) & own_present & (right_present | last_column)
                         & ~prepare_busy & ~prepared_valid;
  assign class_valid = prepare_now;
  assign class_left_dx = (column_small == 2'd0) ? own_dx : left_dx;
  assign class_left_dy = (column_small == 2'd0) ? own_dy : left_dy;
  assign class_right_dx = last_column ? own_dx : right_dx;
  assign class_right_dy = last_column ? own_dy : right_dy;
  assign class_fwd_sad = own_word[39:26];
  assign class_bwd_sad = own_word[13:0];

  always_ff @(posedge clk) begin
    if (prepare_now) begin
      // Floored halves of the vector and of its negation: (-v) >>> 1 = ~(v >>> 1) + ~v[0]
      stage_luma_offset[0] <= ~own_dx[6:1] + {5'd0, ~own_dx[0]};
      stage_luma_offset[1] <= own_dx[6:1];
      stage_chroma_offset[0] <= ~own_dx[6:2] + {4'd0, ~own_dx[1]};
      stage_chroma_offset[1] <= own_dx[6:2];
      stage_row_offset[0] <= ~own_dy[4:1] + {3'd0, ~own_dy[0]};
      stage_row_offset[1] <= own_dy[4:1];
      stage_fx <= own_dx[0];
      stage_fxc <= own_dx[1];
      stage_fy <= own_dy[0];
      stage_need <= (columns_left > 8'd2) ? 3'd4 : columns_left[2:0] + 3'd1;
      stage_ring_word <= ring_word;
      stage_top <= row_first;
      stage_bottom <= rows_left == 8'd0;
      // The four words read from a row start at most four words left or right of the block's own;
      // these bounds keep them within the frame.
      case (column_small)
        2'd0: stage_low_delta <= 4'sd0;
        2'd1: stage_low_delta <= -4'sd2;
        default: stage_low_delta <= -4'sd4;
      endcase
      case (columns_left)
        8'd0: stage_high_delta <= -4'sd2;
        8'd1: stage_high_delta <= 4'sd0;
        8'd2: stage_high_delta <= 4'sd2;
        default: stage_high_delta <= 4'sd4;
      endcase
    end
  end

  // Window placement of each side
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      chroma_twice[w] = {stage_chroma_offset[w], 1'b0};
      offset_minimum[w] = (chroma_twice[w] < stage_luma_offset[w]) ? chroma_twice[w] : stage_luma_offset[w];
      offset_words[w] = offset_minimum[w][5:2];
      delta_low[w] = (offset_words[w] < stage_low_delta) ? stage_low_delta : offset_words[w];
      delta[w] = (delta_low[w] > stage_high_delta) ? stage_high_delta : delta_low[w];
      luma_relative[w] = 7'(stage_luma_offset[w]) - (7'(delta[w]) <<< 2);
      chroma_relative[w] = 6'(stage_chroma_offset[w]) - (6'(delta[w]) <<< 1);
      word_sum[w] = 6'({1'b0, stage_ring_word}) + 6'(delta[w]);
      if (word_sum[w] < 6'sd0) begin
        word_base[w] = 5'(word_sum[w] + 6'sd24);
      end else if (word_sum[w] > 6'sd23) begin
        word_base[w] = 5'(word_sum[w] - 6'sd24);
      end else begin
        word_base[w] = 5'(word_sum[w]);
      end
      // Without a vertical half step an output row needs one source row: the rows are then read one
      // row earlier, and each is loaded as both the upper and the lower row.
      row_base[w] = (stage_fy ? 5'sd6 : 5'sd5) + 5'(stage_row_offset[w]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_busy <= 1'b0;
      prepared_valid <= 1'b0;
    end else begin
      if (prepare_now) begin
        prepare_busy <= 1'b1;
      end else if (class_done) begin
        prepare_busy <= 1'b0;
      end
      if (class_done) begin
        prepared_valid <= 1'b1;
      end else if (start) begin
        prepared_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (class_done) begin
      for (int w = 0; w < 2; w++) begin
        prepared_luma_relative[w] <= luma_relative[w];
        prepared_chroma_relative[w] <= chroma_relative[w];
        prepared_word_base[w] <= word_base[w];
        prepared_row_base[w] <= row_base[w];
      end
      prepared_fx <= stage_fx;
      prepared_fxc <= stage_fxc;
      prepared_fy <= stage_fy;
      prepared_need <= stage_need;
      prepared_top <= stage_top;
      prepared_bottom <= stage_bottom;
      prepared_covering <= class_covering;
      prepared_uncovering <= class_uncovering;
    end
  end

  // Block start: its columns written, room for its 32 pairs, the previous block's pairs all counted
  assign block_end = running & (count == BlockEnd);
  assign start = prepared_valid & (~running | block_end) & (columns_ahead >= {1'b0, prepared_need})
                 & (fifo_free >= 9'd32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= 6'd0;
    end else begin
      if (start) begin
        running <= 1'b1;
        count <= 6'd0;
      end else if (block_end) begin
        running <= 1'b0;
        count <= 6'd0;
      end else if (running) begin
        count <= count + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int w = 0; w < 2; w++) begin
        active_luma_select[w] <= luma_select[w];
        active_chroma_select[w] <= chroma_select[w];
        active_word_base[w] <= prepared_word_base[w];
        active_row_base[w] <= prepared_row_base[w];
      end
      active_fx <= prepared_fx;
      active_fxc <= prepared_fxc;
      active_fy <= prepared_fy;
      active_top <= prepared_top;
      active_bottom <= prepared_bottom;
      active_covering <= prepared_covering;
      active_uncovering <= prepared_uncovering;
    end
  end

  // Window columns: written ahead of the next block to start, and still open for reads
  assign reads_done = running & (count == ReadsDone);
  assign write_grant = cur_write_ready & nxt_write_ready & (columns_open != OpenLimit) & ~read_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      columns_ahead <= 4'd0;
      columns_open <= 4'd0;
    end else begin
      columns_ahead <= columns_ahead + {3'd0, cur_column_written} - {3'd0, start};
      columns_open <= columns_open + {3'd0, cur_column_written} - {3'd0, reads_done};
    end
  end

  // Schedule within a block
  assign request = running & (count <= LastRequest) & ~count[1];
  assign source_row = {2'b00, count[5:2]};
  assign load_first = running & (count[1:0] == 2'd3) & (count <= LastFirstHalf);
  assign load_second = running & (count[1:0] == 2'd0) & (count != 6'd0) & (count <= LastSecondHalf);
  assign shift = running & (count[1:0] == 2'd1) & (count != 6'd1) & (count <= LastShift);
  assign pair_stage = running & (count >= FirstPair) & (count <= LastPair);

  // Read requests: row clamped to the frame, then two words at a time
  assign row_low = active_top ? 6'sd6 : 6'sd0;
  assign row_high = active_bottom ? 6'sd13 : 6'sd20;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      row_sum[w] = 6'(active_row_base[w]) + source_row;
      if (row_sum[w] < row_low) begin
        row_clamped[w] = 5'(row_low);
      end else if (row_sum[w] > row_high) begin
        row_clamped[w] = 5'(row_high);
      end else begin
        row_clamped[w] = 5'(row_sum[w]);
      end
      word_next[w] = (active_word_base[w] >= 5'd22) ? active_word_base[w] - 5'd22 : active_word_base[w] + 5'd2;
      word_request[w] = count[0] ? word_next[w] : active_word_base[w];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= request;
    end
  end

  // Pipeline clock gate
  kit_icg u_gate_pipe (
    .clk     (clk),
    .en      (running),
    .test_en (scan_en),
    .gclk    (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    cur_read_row <= row_clamped[0];
    cur_read_word <= word_request[0];
    nxt_read_row <= row_clamped[1];
    nxt_read_word <= word_request[1];
  end

  // Sample positions within the four words read from a row, clamped to the frame; fixed for a block
  assign read_words[0] = {cur_read_second, cur_read_first};
  assign read_words[1] = {nxt_read_second, nxt_read_first};

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int n = 0; n < 9; n++) begin
        luma_position[w][n] = prepared_luma_relative[w] + 7'(n);
        if (luma_position[w][n] < 7'sd0) begin
          luma_select[w][n] = 4'd0;
        end else if (luma_position[w][n] > 7'sd15) begin
          luma_select[w][n] = 4'd15;
        end else begin
          luma_select[w][n] = luma_position[w][n][3:0];
        end
      end
      for (int n = 0; n < 5; n++) begin
        chroma_position[w][n] = prepared_chroma_relative[w] + 6'(n);
        if (chroma_position[w][n] < 6'sd0) begin
          chroma_select[w][n] = 3'd0;
        end else if (chroma_position[w][n] > 6'sd7) begin
          chroma_select[w][n] = 3'd7;
        end else begin
          chroma_select[w][n] = chroma_position[w][n][2:0];
        end
      end
    end
  end

  // Samples of a row, each from the half of the row that holds it
  always_ff @(posedge pipe_clk) begin
    for (int w = 0; w < 2; w++) begin
      for (int n = 0; n < 9; n++) begin
        if (active_luma_select[w][n][3] ? load_second : load_first) begin
          raw_luma[w][n] <= read_words[w][{active_luma_select[w][n][2:0], 4'd0} +: 8];
        end
      end
      for (int n = 0; n < 5; n++) begin
        if (active_chroma_select[w][n][2] ? load_second : load_first) begin
          raw_cb[w][n] <= read_words[w][{active_chroma_select[w][n][1:0], 5'd8} +: 8];
          raw_cr[w][n] <= read_words[w][{active_chroma_select[w][n][1:0], 5'd24} +: 8];
        end
      end
    end
  end

  // Horizontal sums, twice the sample where the position is whole
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int j = 0; j < 8; j++) begin
        sum_luma[w][j] = active_fx ? {1'b0, raw_luma[w][j]} + {1'b0, raw_luma[w][j + 1]} : {raw_luma[w][j], 1'b0};
      end
      for (int j = 0; j < 4; j++) begin
        sum_cb[w][j] = active_fxc ? {1'b0, raw_cb[w][j]} + {1'b0, raw_cb[w][j + 1]} : {raw_cb[w][j], 1'b0};
        sum_cr[w][j] = active_fxc ? {1'b0, raw_cr[w][j]} + {1'b0, raw_cr[w][j + 1]} : {raw_cr[w][j], 1'b0};
      end
    end
  end

  // Two rows of sums, the upper row of an output row and the one below it. Both rotate by one pair every
  // cycle but the shift, so that the pair in front is the one being output; the fourth rotation of a row
  // falls on the shift, where the lower row moves up.
  always_ff @(posedge pipe_clk) begin
    for (int w = 0; w < 2; w++) begin
      for (int k = 0; k < 8; k++) begin
        if (shift) begin
          upper_luma[w][k] <= active_fy ? lower_luma[w][(k + 2) % 8] : sum_luma[w][k];
          lower_luma[w][k] <= sum_luma[w][k];
        end else begin
          upper_luma[w][k] <= upper_luma[w][(k + 2) % 8];
          lower_luma[w][k] <= lower_luma[w][(k + 2) % 8];
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (shift) begin
          upper_cb[w][k] <= active_fy ? lower_cb[w][(k + 1) % 4] : sum_cb[w][k];
          upper_cr[w][k] <= active_fy ? lower_cr[w][(k + 1) % 4] : sum_cr[w][k];
          lower_cb[w][k] <= sum_cb[w][k];
          lower_cr[w][k] <= sum_cr[w][k];
        end else begin
          upper_cb[w][k] <= upper_cb[w][(k + 1) % 4];
          upper_cr[w][k] <= upper_cr[w][(k + 1) % 4];
          lower_cb[w][k] <= lower_cb[w][(k + 1) % 4];
          lower_cr[w][k] <= lower_cr[w][(k + 1) % 4];
        end
      end
    end
  end

  // Vertical step of the pair in front: Y0, Cb, Y1, Cr
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      vertical_sum[w][0] = {1'b0, upper_luma[w][0]} + {1'b0, lower_luma[w][0]} + 10'd2;
      vertical_sum[w][1] = {1'b0, upper_cb[w][0]} + {1'b0, lower_cb[w][0]} + 10'd2;
      vertical_sum[w][2] = {1'b0, upper_luma[w][1]} + {1'b0, lower_luma[w][1]} + 10'd2;
      vertical_sum[w][3] = {1'b0, upper_cr[w][0]} + {1'b0, lower_cr[w][0]} + 10'd2;
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int w = 0; w < 2; w++) begin
      for (int p = 0; p < 4; p++) begin
        side_value[w][p] <= vertical_sum[w][p][9:2];
      end
    end
  end

  // Blend of the current and next sides
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      blend_sum[p] = {1'b0, side_value[0][p]} + {1'b0, side_value[1][p]} + 9'd1;
      if (active_covering) begin
        blend_value[p] = side_value[0][p];
      end else if (active_uncovering) begin
        blend_value[p] = side_value[1][p];
      end else begin
        blend_value[p] = blend_sum[p][8:1];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    pair_data <= {blend_value[3], blend_value[2], blend_value[1], blend_value[0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      vertical_valid <= pair_stage;
      pair_valid <= vertical_valid;
    end
  end

  // Both windows write the same rows in the same cycles
  assert property (@(posedge clk) cur_column_written == nxt_column_written);
  // The open columns stay within the ring, and each classification answers a preparation
  assert property (@(posedge clk) columns_open <= OpenLimit);
  assert property (@(posedge clk) !(class_done && !prepare_busy));

endmodule
