// Proof scope for design review R17: memc_seq and memc_curblk connected as in memc, every other input free,
// rst_n free in every cycle (low in the first), functional mode. A monitor gives each buffer of the current-block
// buffer a state (free, holding a block not yet taken, running) and a 2-bit tag of the block's order, and checks in
// every cycle out of reset:
//   beat   a block beat is written only into a free buffer
//   loss   a take never frees a buffer that holds a block not yet taken
//   order  a take begins a buffer that holds a block, and blocks begin in the order they were filled
// The RTL's own assertions (memc_curblk: a take only on a full buffer; memc_seq) stay in. Two covers show the case
// of R17 reached: block 1 held at the block port for 20 cycles or more while the first take waits, then the first
// take, then block 1 begun in its turn. scripts/prove_r17.sh runs it.
module curblk_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         block_valid,
  input  logic [255:0] block_data,
  input  logic         est_pending,
  input  logic [7:0]   est_width,
  input  logic [7:0]   est_height,
  input  logic         prev_has_beat,
  input  logic         next_has_beat,
  input  logic         store_ready
);
  logic        block_ready;
  logic        cur_take;
  logic        cur_next_full;
  logic        cur_read;
  logic [2:0]  cur_read_row;
  logic [63:0] cur_row_data;

  memc_seq u_seq (
    .clk (clk),
    .rst_n (rst_n),
    .est_pending (est_pending),
    .est_width (est_width),
    .est_height (est_height),
    .est_take (),
    .prev_has_beat (prev_has_beat),
    .next_has_beat (next_has_beat),
    .luma_write (),
    .luma_write_slot (),
    .luma_write_pair (),
    .cur_next_full (cur_next_full),
    .cur_take (cur_take),
    .cur_read (cur_read),
    .cur_read_row (cur_read_row),
    .store_ready (store_ready),
    .block_begin (),
    .block_done (),
    .next_column (),
    .next_row (),
    .next_first_column (),
    .next_first_row (),
    .next_last_column (),
    .next_last_row (),
    .pipeline_enable (),
    .candidate_next (),
    .read_stop (),
    .block_end (),
    .start_ready (),
    .block_slot (),
    .block_left_reach (),
    .block_right_reach (),
    .block_right_near (),
    .block_top_limit (),
    .block_bottom_limit (),
    .next_slot (),
    .next_left_reach (),
    .next_right_reach (),
    .next_right_near (),
    .update0_dx (),
    .update0_dy (),
    .update1_dx (),
    .update1_dy (),
    .update2_dx (),
    .update2_dy ()
  );

  memc_curblk u_curblk (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .block_valid (block_valid),
    .block_data (block_data),
    .block_ready (block_ready),
    .cur_take (cur_take),
    .cur_next_full (cur_next_full),
    .cur_read (cur_read),
    .cur_read_row (cur_read_row),
    .cur_row_data (cur_row_data)
  );

  // functional operation
  always_comb assume (!scan_en);

  // reset in the first cycle
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // monitor: state 0 free, 1 holds a block not yet taken, 2 running
  logic [1:0] state0, state1, tag0, tag1, fill_tag, take_tag;
  logic       accept, filled, fill_sel, use_sel;
  assign accept = u_curblk.accept;
  assign filled = u_curblk.filled;
  assign fill_sel = u_curblk.fill_q;
  assign use_sel = u_curblk.use_q;

  wire [1:0] fill_state = fill_sel ? state1 : state0;
  wire [1:0] next_state = use_sel ? state0 : state1;
  wire [1:0] next_tag = use_sel ? tag0 : tag1;
  wire [1:0] old_state = use_sel ? state1 : state0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state0 <= 2'd0;
      state1 <= 2'd0;
      tag0 <= 2'd0;
      tag1 <= 2'd0;
      fill_tag <= 2'd0;
      take_tag <= 2'd0;
    end else begin
      if (cur_take) begin
        if (use_sel) begin
          state1 <= 2'd0;
          state0 <= 2'd2;
        end else begin
          state0 <= 2'd0;
          state1 <= 2'd2;
        end
        take_tag <= take_tag + 2'd1;
      end
      if (filled) begin
        if (fill_sel) begin
          state1 <= 2'd1;
          tag1 <= fill_tag;
        end else begin
          state0 <= 2'd1;
          tag0 <= fill_tag;
        end
        fill_tag <= fill_tag + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && started) begin
      beat: assert (!accept || fill_state == 2'd0);
      loss: assert (!cur_take || old_state != 2'd1);
      order: assert (!cur_take || (next_state == 2'd1 && next_tag == take_tag));
    end
  end

  // reachability: block 1 held at the block port while the first take waits, then taken in order
  logic [7:0] wait_count;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) wait_count <= 8'd0;
    else if (fill_tag == 2'd1 && take_tag == 2'd0 && block_valid && !block_ready && wait_count != 8'hff)
      wait_count <= wait_count + 8'd1;
  end
  always_ff @(posedge clk) begin
    if (rst_n && started) begin
      late_take: cover (wait_count >= 8'd20 && cur_take && take_tag == 2'd0);
      held_block_begins: cover (wait_count >= 8'd20 && cur_take && take_tag == 2'd1);
    end
  end
endmodule
