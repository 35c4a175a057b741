// Proof of mutant 24, pairs part. The interpolator runs from free inputs, its free count among them; it is a
// renamed copy (memc_interp__gate) of the unchanged module, so that the check can be run on a changed one. In every
// step where its block start looks at the free count (~running | block_end), the number of pairs it has sent since
// reset, up to the cycle before, must be a multiple of 32: a block's 32 pairs leave in its cycles 12 to 43, and
// the block ends in cycle 45. This is the condition under which the FIFO part (fifo.sv) shows that both free
// counts pass or fail the test alike.
module mutant24_pairs_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         int_pending,
  input  logic [7:0]   int_width,
  input  logic [7:0]   int_height,
  input  logic         vq_valid,
  input  logic [63:0]  vq_data,
  input  logic         class_done,
  input  logic         class_covering,
  input  logic         class_uncovering,
  input  logic         cur_write_ready,
  input  logic         nxt_write_ready,
  input  logic         cur_column_written,
  input  logic         nxt_column_written,
  input  logic [63:0]  cur_read_first,
  input  logic [63:0]  cur_read_second,
  input  logic [63:0]  nxt_read_first,
  input  logic [63:0]  nxt_read_second,
  input  logic [8:0]   fifo_free
);

  logic         int_take;
  logic         vq_ready;
  logic         class_valid;
  logic [6:0]   class_left_dx;
  logic [4:0]   class_left_dy;
  logic [6:0]   class_right_dx;
  logic [4:0]   class_right_dy;
  logic [13:0]  class_fwd_sad;
  logic [13:0]  class_bwd_sad;
  logic         write_grant;
  logic         read_enable;
  logic [4:0]   cur_read_row;
  logic [4:0]   cur_read_word;
  logic [4:0]   nxt_read_row;
  logic [4:0]   nxt_read_word;
  logic         pair_valid;
  logic [31:0]  pair_data;
  logic [4:0]   pairs_q;
  logic [4:0]   pairs_before_q;

  memc_interp__gate u_interp (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .int_pending        (int_pending),
    .int_take           (int_take),
    .int_width          (int_width),
    .int_height         (int_height),
    .vq_valid           (vq_valid),
    .vq_data            (vq_data),
    .vq_ready           (vq_ready),
    .class_valid        (class_valid),
    .class_left_dx      (class_left_dx),
    .class_left_dy      (class_left_dy),
    .class_right_dx     (class_right_dx),
    .class_right_dy     (class_right_dy),
    .class_fwd_sad      (class_fwd_sad),
    .class_bwd_sad      (class_bwd_sad),
    .class_done         (class_done),
    .class_covering     (class_covering),
    .class_uncovering   (class_uncovering),
    .cur_write_ready    (cur_write_ready),
    .nxt_write_ready    (nxt_write_ready),
    .cur_column_written (cur_column_written),
    .nxt_column_written (nxt_column_written),
    .write_grant        (write_grant),
    .read_enable        (read_enable),
    .cur_read_row       (cur_read_row),
    .cur_read_word      (cur_read_word),
    .cur_read_first     (cur_read_first),
    .cur_read_second    (cur_read_second),
    .nxt_read_row       (nxt_read_row),
    .nxt_read_word      (nxt_read_word),
    .nxt_read_first     (nxt_read_first),
    .nxt_read_second    (nxt_read_second),
    .pair_valid         (pair_valid),
    .pair_data          (pair_data),
    .fifo_free          (fifo_free)
  );

  // Pairs sent since reset, modulo 32, up to the cycle before; the interpolator and the FIFO share the reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_q <= 5'd0;
      pairs_before_q <= 5'd0;
    end else begin
      pairs_q <= pairs_q + {4'd0, pair_valid};
      pairs_before_q <= pairs_q;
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

  always_comb begin
    whole_blocks: assert (!(~u_interp.running | u_interp.block_end) || (pairs_before_q == 5'd0));
  end

endmodule
