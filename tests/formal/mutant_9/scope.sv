// Proof scope of mutant 9: the configuration, the estimator-side sequencer and one estimator, connected as in
// memc, so that the frame size that the sequencer sees changes only when it takes a new set. Every other input is
// left free: configuration packets, block headers and the interpolator's take of its set among them.
module mutant9_scope (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // Configuration inputs
  input  logic        config_valid,
  input  logic [71:0] config_data,
  input  logic        block_header,
  input  logic        int_take,
  // Sequencer inputs
  input  logic        prev_has_beat,
  input  logic        next_has_beat,
  input  logic        cur_next_full,
  input  logic        store_ready,
  // Estimator inputs
  input  logic [11:0] upper_vector,
  input  logic [11:0] temporal1_vector,
  input  logic [11:0] temporal2_vector,
  input  logic [63:0] read_data,
  input  logic [63:0] cur_row_data,
  // Outputs, grouped as in seq_est_scope, and those of the configuration
  output logic [91:0]  seq_observed,
  output logic [1:0]   right_near,
  output logic [5:0]   est_reads,
  output logic [3:0]   read_slot,
  output logic [3:0]   read_offset,
  output logic [25:0]  est_result,
  output logic [92:0]  cfg_observed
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
  logic [7:0]   int_width;
  logic [7:0]   int_height;
  logic [15:0]  int_class_sad;
  logic [7:0]   int_class_vector;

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
    .est_take             (seq_observed[91]),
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

  seq_est_scope u_seq_est (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .est_pending      (est_pending),
    .est_width        (est_width),
    .est_height       (est_height),
    .prev_has_beat    (prev_has_beat),
    .next_has_beat    (next_has_beat),
    .cur_next_full    (cur_next_full),
    .store_ready      (store_ready),
    .penalty_temporal (est_penalty_temporal),
    .penalty_update   (est_penalty_update),
    .upper_vector     (upper_vector),
    .temporal1_vector (temporal1_vector),
    .temporal2_vector (temporal2_vector),
    .read_data        (read_data),
    .cur_row_data     (cur_row_data),
    .seq_observed     (seq_observed),
    .right_near       (right_near),
    .est_reads        (est_reads),
    .read_slot        (read_slot),
    .read_offset      (read_offset),
    .est_result       (est_result)
  );

  assign cfg_observed = {
    stream_pending, stream_width, stream_height, stream_first, est_pending, est_width, est_height, est_first,
    est_penalty_temporal, est_penalty_update, int_pending, int_width, int_height, int_class_sad, int_class_vector
  };

endmodule
