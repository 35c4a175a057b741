// Proof of mutant 111, window part. The previous-frame luma window, the current-block buffer and the sequencer run
// as in memc, from inputs that are free but for one assumption; they are renamed copies (memc_win_luma__gate,
// memc_curblk__gate, memc_seq__gate) of the unchanged modules, so that the check can be run on changed ones. The
// next-frame window is not in the scope: its has_beat is free.
//
// Assumption, the stream order of MEMC interface and function (section Order of the stream: luma columns up to
// n + 5 before current block n) restated at the inputs of the window and the buffer, counted over the beats that
// they take (valid and ready at a clk edge) since reset, eight a column and two a block: the first beat of luma
// column m enters the window only once the last beat of current block m - 6 has entered the buffer, that is while
// the columns begun exceed the blocks completed by at most 5. The stream part (stream.sv) proves this from the
// order of the tile stream.
//
// Must hold at every step: both windows hold a beat (the sequencer writes only then) only of a column at most 10
// ahead of the blocks begun. This is the assumption of the sequencer part (seq.sv). The buffer holds at most two
// blocks that have not begun, so the column at the head of the window is at most 7 ahead. The property is checked
// together with auxiliary invariants (at the end) that tie the monitor's counts to the window's buffer, the
// buffer's full flags and the sequencer's count, so that it is inductive.
module mutant111_window_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Sequencer
  input  logic         est_pending,
  input  logic [7:0]   est_width,
  input  logic [7:0]   est_height,
  input  logic         next_has_beat,
  input  logic         store_ready,
  // Window
  input  logic         luma_valid,
  input  logic [255:0] luma_data,
  input  logic         read_valid,
  input  logic [3:0]   read_slot,
  input  logic [4:0]   read_row,
  input  logic [3:0]   read_offset,
  input  logic [63:0]  bank0_rdata,
  input  logic [63:0]  bank1_rdata,
  // Current-block buffer
  input  logic         block_valid,
  input  logic [255:0] block_data
);

  // Sequencer
  logic              est_take;
  logic              prev_has_beat;
  logic              luma_write;
  logic [3:0]        luma_write_slot;
  logic [3:0]        luma_write_pair;
  logic              cur_next_full;
  logic              cur_take;
  logic              cur_read;
  logic [2:0]        cur_read_row;

  // Window and buffer
  logic              luma_ready;
  logic [63:0]       read_data;
  logic              bank0_ce;
  logic              bank0_we;
  logic [7:0]        bank0_addr;
  logic [63:0]       bank0_wdata;
  logic              bank1_ce;
  logic              bank1_we;
  logic [7:0]        bank1_addr;
  logic [63:0]       bank1_wdata;
  logic              block_ready;
  logic [63:0]       cur_row_data;

  // Stream monitor
  logic              column_beat;
  logic              block_beat;
  logic [2:0]        column_beats_q;
  logic              block_beats_q;
  logic signed [4:0] columns_ahead_q;
  logic              column_written;
  logic [3:0]        written_ahead_q;
  logic              column_begun;
  logic              block_completed;
  logic [1:0]        columns_open_q;
  logic [1:0]        blocks_waiting_q;

  // Auxiliary invariants
  logic [3:0]        beats_in_column;
  logic [1:0]        buffers_free;
  logic              seq_in_step;
  logic              window_in_step;
  logic              buffer_in_step;
  logic              counts_in_step;

  memc_seq__gate u_seq (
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
    .block_begin        (),
    .block_done         (),
    .next_column        (),
    .next_row           (),
    .next_first_column  (),
    .next_first_row     (),
    .next_last_column   (),
    .next_last_row      (),
    .pipeline_enable    (),
    .candidate_next     (),
    .read_stop          (),
    .block_end          (),
    .start_ready        (),
    .block_slot         (),
    .block_left_reach   (),
    .block_right_reach  (),
    .block_right_near   (),
    .block_top_limit    (),
    .block_bottom_limit (),
    .next_slot          (),
    .next_left_reach    (),
    .next_right_reach   (),
    .next_right_near    (),
    .update0_dx         (),
    .update0_dy         (),
    .update1_dx         (),
    .update1_dy         (),
    .update2_dx         (),
    .update2_dy         ()
  );

  memc_win_luma__gate u_win_prev (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .luma_valid  (luma_valid),
    .luma_data   (luma_data),
    .luma_ready  (luma_ready),
    .has_beat    (prev_has_beat),
    .write       (luma_write),
    .write_slot  (luma_write_slot),
    .write_pair  (luma_write_pair),
    .read_valid  (read_valid),
    .read_slot   (read_slot),
    .read_row    (read_row),
    .read_offset (read_offset),
    .read_data   (read_data),
    .bank0_ce    (bank0_ce),
    .bank0_we    (bank0_we),
    .bank0_addr  (bank0_addr),
    .bank0_wdata (bank0_wdata),
    .bank0_rdata (bank0_rdata),
    .bank1_ce    (bank1_ce),
    .bank1_we    (bank1_we),
    .bank1_addr  (bank1_addr),
    .bank1_wdata (bank1_wdata),
    .bank1_rdata (bank1_rdata)
  );

  memc_curblk__gate u_curblk (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .block_valid   (block_valid),
    .block_data    (block_data),
    .block_ready   (block_ready),
    .cur_take      (cur_take),
    .cur_next_full (cur_next_full),
    .cur_read      (cur_read),
    .cur_read_row  (cur_read_row),
    .cur_row_data  (cur_row_data)
  );

  // Stream monitor: beats taken by the window and the buffer since reset, and the columns begun ahead of the blocks
  // completed; reset with the modules
  assign column_beat = luma_valid & luma_ready;
  assign block_beat = block_valid & block_ready;
  assign column_begun = column_beat && (column_beats_q == 3'd0);
  assign block_completed = block_beat && block_beats_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_beats_q <= 3'd0;
      block_beats_q <= 1'b0;
      columns_ahead_q <= 5'sd0;
    end else begin
      if (column_beat) begin
        column_beats_q <= column_beats_q + 3'd1;
      end
      if (block_beat) begin
        block_beats_q <= ~block_beats_q;
      end
      if (column_begun && !block_completed) begin
        columns_ahead_q <= columns_ahead_q + 5'sd1;
      end else if (!column_begun && block_completed) begin
        columns_ahead_q <= columns_ahead_q - 5'sd1;
      end
    end
  end

  // Columns written ahead of the blocks begun, from the sequencer's outputs, as in the sequencer part
  assign column_written = luma_write && (luma_write_pair == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_ahead_q <= 4'd0;
    end else if (column_written && !cur_take) begin
      written_ahead_q <= written_ahead_q + 4'd1;
    end else if (!column_written && cur_take) begin
      written_ahead_q <= written_ahead_q - 4'd1;
    end
  end

  // Columns begun in the window and not yet written, and blocks completed in the buffer and not yet begun
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      columns_open_q <= 2'd0;
      blocks_waiting_q <= 2'd0;
    end else begin
      if (column_begun && !column_written) begin
        columns_open_q <= columns_open_q + 2'd1;
      end else if (!column_begun && column_written) begin
        columns_open_q <= columns_open_q - 2'd1;
      end
      if (block_completed && !cur_take) begin
        blocks_waiting_q <= blocks_waiting_q + 2'd1;
      end else if (!block_completed && cur_take) begin
        blocks_waiting_q <= blocks_waiting_q - 2'd1;
      end
    end
  end

  // One step of the formal model is one clk cycle, in which the clock-gate latches are open
  always_comb begin
    clock_low: assume (!clk);
  end

  // MEMC interface and function, Ports: scan_en is 0 in functional operation
  always_comb begin
    no_scan_shift: assume (!scan_en);
  end

  // Stream order at the inputs of the window and the buffer (proved by the stream part)
  always_comb begin
    order: assume (!(column_beat && (column_beats_q == 3'd0)) || (columns_ahead_q <= 5'sd5));
  end

  // Auxiliary invariants, which make the property inductive. The sequencer: its count of columns ahead is the
  // monitor's and stays within 12 (a column is written only with at most 11 ahead, and a block begins only with
  // one or more).
  assign seq_in_step = (u_seq.ahead_q == written_ahead_q) && (written_ahead_q <= 4'd12);

  // The window: its buffer holds at most two beats and shows whether it holds one; the beats of the column being
  // written that have been taken are the pairs written, two a beat, and the beats in the buffer
  assign beats_in_column = {1'b0, luma_write_pair[3:1]} + {2'b00, u_win_prev.count_q};
  assign window_in_step = (u_win_prev.count_q != 2'd3)
                          && (prev_has_beat == (u_win_prev.count_q != 2'd0))
                          && (!luma_ready || (u_win_prev.count_q != 2'd2))
                          && (column_beats_q == beats_in_column[2:0])
                          && (columns_open_q == ((beats_in_column == 4'd0) ? 2'd0
                                                 : (beats_in_column <= 4'd8) ? 2'd1 : 2'd2));

  // The buffer: half_q is the monitor's beat of the block; it is ready only with the buffer it fills free; the
  // blocks waiting and the blocks it can still complete before a begin are at most two; the buffer after the
  // running one is full only with a block waiting
  always_comb begin
    if (u_curblk.full_q[u_curblk.fill_q]) begin
      buffers_free = 2'd0;
    end else if (u_curblk.full_q[~u_curblk.fill_q]) begin
      buffers_free = 2'd1;
    end else begin
      buffers_free = 2'd2;
    end
  end

  assign buffer_in_step = (u_curblk.half_q == block_beats_q)
                          && (!block_ready || !u_curblk.full_q[u_curblk.fill_q])
                          && (({1'b0, blocks_waiting_q} + {1'b0, buffers_free}) <= 3'd2)
                          && (!u_curblk.full_q[~u_curblk.use_q] || (blocks_waiting_q != 2'd0));

  // The counts: columns ahead of the blocks completed are the columns written ahead of the blocks begun, plus the
  // columns open, less the blocks waiting; the order keeps them at most 6
  assign counts_in_step = (columns_ahead_q == (5'(written_ahead_q) + 5'(columns_open_q) - 5'(blocks_waiting_q)))
                          && (columns_ahead_q <= 5'sd6);

  // The assumption of the sequencer part, with the auxiliary invariants
  always_comb begin
    column_lead: assert ((!(prev_has_beat && next_has_beat) || (written_ahead_q <= 4'd10))
                         && seq_in_step && window_in_step && buffer_in_step && counts_in_step);
  end

endmodule
