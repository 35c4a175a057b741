// Proof of mutant 90 (memc_class, enable of stage_class_vector inverted). The classifier's environment is the
// RTL that drives it in memc: the configuration (class_vector) and the interpolator (in_valid and the vector
// and SAD fields). Every other input of the two is free. Next to the original classifier, the mutated one
// (memc_class__gate) takes the very same inputs, and its outputs must equal the original's at every step.
// Since the two classifiers then drive the interpolator alike, the mutated memc equals the original.
module mutant90_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Configuration packets and block headers from the unpacker
  input  logic         config_valid,
  input  logic [71:0]  config_data,
  input  logic         block_header,
  // The estimators' take of their set
  input  logic         est_take,
  // Interpolator inputs
  input  logic         vq_valid,
  input  logic [63:0]  vq_data,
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

  logic         stream_pending;
  logic [7:0]   stream_width;
  logic [7:0]   stream_height;
  logic         stream_first;
  logic         est_pending;
  logic [7:0]   est_width;
  logic [7:0]   est_height;
  logic         est_first;
  logic [7:0]   est_penalty_temporal;
  logic [7:0]   est_penalty_update;
  logic         int_pending;
  logic         int_take;
  logic [7:0]   int_width;
  logic [7:0]   int_height;
  logic [15:0]  int_class_sad;
  logic [7:0]   int_class_vector;
  logic         vq_ready;
  logic         class_valid;
  logic [6:0]   class_left_dx;
  logic [4:0]   class_left_dy;
  logic [6:0]   class_right_dx;
  logic [4:0]   class_right_dy;
  logic [13:0]  class_fwd_sad;
  logic [13:0]  class_bwd_sad;
  logic         class_done;
  logic         class_covering;
  logic         class_uncovering;
  logic         write_grant;
  logic         read_enable;
  logic [4:0]   cur_read_row;
  logic [4:0]   cur_read_word;
  logic [4:0]   nxt_read_row;
  logic [4:0]   nxt_read_word;
  logic         pair_valid;
  logic [31:0]  pair_data;
  logic         mutant_done;
  logic         mutant_covering;
  logic         mutant_uncovering;

  memc_cfg u_cfg (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .config_valid         (config_valid),
    .config_data          (config_data),
    .block_header         (block_header),
    .stream_pending       (stream_pending),
    .stream_width         (stream_width),
    .stream_height        (stream_height),
    .stream_first         (stream_first),
    .est_pending          (est_pending),
    .est_take             (est_take),
    .est_width            (est_width),
    .est_height           (est_height),
    .est_first            (est_first),
    .est_penalty_temporal (est_penalty_temporal),
    .est_penalty_update   (est_penalty_update),
    .int_pending          (int_pending),
    .int_take             (int_take),
    .int_width            (int_width),
    .int_height           (int_height),
    .int_class_sad        (int_class_sad),
    .int_class_vector     (int_class_vector)
  );

  memc_interp u_interp (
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

  // Original classifier, as in memc
  memc_class u_class (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (class_valid),
    .left_dx      (class_left_dx),
    .left_dy      (class_left_dy),
    .right_dx     (class_right_dx),
    .right_dy     (class_right_dy),
    .fwd_sad      (class_fwd_sad),
    .bwd_sad      (class_bwd_sad),
    .class_sad    (int_class_sad),
    .class_vector (int_class_vector),
    .out_valid    (class_done),
    .covering     (class_covering),
    .uncovering   (class_uncovering)
  );

  // Mutated classifier on the same inputs
  memc_class__gate u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (class_valid),
    .left_dx      (class_left_dx),
    .left_dy      (class_left_dy),
    .right_dx     (class_right_dx),
    .right_dy     (class_right_dy),
    .fwd_sad      (class_fwd_sad),
    .bwd_sad      (class_bwd_sad),
    .class_sad    (int_class_sad),
    .class_vector (int_class_vector),
    .out_valid    (mutant_done),
    .covering     (mutant_covering),
    .uncovering   (mutant_uncovering)
  );

  // One step of the formal model is one clk cycle, in which the clock-gate latches are open
  always_comb begin
    clock_low: assume (!clk);
  end

  // MEMC interface and function, Ports: scan_en is 0 in functional operation
  always_comb begin
    no_scan_shift: assume (!scan_en);
  end

  always_comb begin
    outputs_equal: assert ({mutant_done, mutant_covering, mutant_uncovering}
                           == {class_done, class_covering, class_uncovering});
  end

endmodule
