// Three-frame motion estimator and interpolator. The tile stream is unpacked into two luma windows, the
// current-block buffer and two 4:2:2 windows; two estimators in lockstep find a backward and a forward vector
// for each 8x8 block, the vector store passes the vectors on to vout_ and to the interpolator side, and the
// interpolator builds the midway frame into the panel FIFO, which leaves on pix_ in the panel clock domain.
module memc (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  // Tile stream
  input  logic [255:0] s_tile_tdata,
  input  logic         s_tile_tvalid,
  input  logic         s_tile_tlast,
  output logic         s_tile_tready,
  // Previous vector field
  input  logic [63:0]  vin_data,
  input  logic         vin_valid,
  output logic         vin_ready,
  // Vector field
  output logic [63:0]  vout_data,
  output logic         vout_valid,
  input  logic         vout_ready,
  // Midway frame, panel clock domain
  output logic [31:0]  pix_data,
  output logic         pix_valid,
  input  logic         pix_ready,
  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  // Scan chains are stitched in the physical flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int LANES = 8;

  // Clocks and resets
  logic         pix_clk;
  logic         core_rst_n;
  logic         pix_rst_n;

  // Tile port and unpacker
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic         beat_ready;
  logic         prev_luma_valid;
  logic [255:0] prev_luma_data;
  logic         prev_luma_ready;
  logic         next_luma_valid;
  logic [255:0] next_luma_data;
  logic         next_luma_ready;
  logic         block_valid;
  logic [255:0] block_data;
  logic         block_ready;
  logic         cur422_valid;
  logic [255:0] cur422_data;
  logic         cur422_ready;
  logic         nxt422_valid;
  logic [255:0] nxt422_data;
  logic         nxt422_ready;
  logic         config_valid;
  logic [71:0]  config_data;
  logic         block_header;

  // Configuration
  logic         stream_pending;
  logic [7:0]   stream_width;
  logic [7:0]   stream_height;
  logic         stream_first;
  logic         est_pending;
  logic         int_pending;
  logic         est_take;
  logic [7:0]   est_width;
  logic [7:0]   est_height;
  logic         est_first;
  logic [7:0]   est_penalty_temporal;
  logic [7:0]   est_penalty_update;
  logic         int_take;
  logic [7:0]   int_width;
  logic [7:0]   int_height;
  logic [15:0]  int_class_sad;
  logic [7:0]   int_class_vector;

  // Sequencer
  logic                prev_has_beat;
  logic                next_has_beat;
  logic                luma_write;
  logic [3:0]          luma_write_slot;
  logic [3:0]          luma_write_pair;
  logic                cur_next_full;
  logic                cur_take;
  logic                cur_read;
  logic [2:0]          cur_read_row;
  logic                store_ready;
  logic                block_begin;
  logic                block_done;
  logic [7:0]          next_column;
  logic [6:0]          next_row;
  logic                next_first_column;
  logic                next_first_row;
  logic                next_last_column;
  logic                next_last_row;
  logic                pipeline_enable;
  logic                candidate_next;
  logic                read_stop;
  logic                block_end;
  logic                start_ready;
  logic [3:0]          block_slot;
  logic [2:0]          block_left_reach;
  logic [2:0]          block_right_reach;
  logic                block_right_near;
  logic signed [4:0]   block_top_limit;
  logic signed [4:0]   block_bottom_limit;
  logic [3:0]          next_slot;
  logic [2:0]          next_left_reach;
  logic [2:0]          next_right_reach;
  logic                next_right_near;
  logic signed [3:0]   update0_dx;
  logic signed [2:0]   update0_dy;
  logic signed [3:0]   update1_dx;
  logic signed [2:0]   update1_dy;
  logic signed [3:0]   update2_dx;
  logic signed [2:0]   update2_dy;

  // Estimators and luma windows
  logic [8*LANES-1:0]  cur_row_data;
  logic                bwd_read_valid;
  logic [3:0]          bwd_read_slot;
  logic [4:0]          bwd_read_row;
  logic [3:0]          bwd_read_offset;
  logic [8*LANES-1:0]  bwd_read_data;
  logic                fwd_read_valid;
  logic [3:0]          fwd_read_slot;
  logic [4:0]          fwd_read_row;
  logic [3:0]          fwd_read_offset;
  logic [8*LANES-1:0]  fwd_read_data;
  logic [11:0]         backward_vector;
  logic [13:0]         backward_sad;
  logic [11:0]         forward_vector;
  logic [13:0]         forward_sad;
  logic [11:0]         backward_upper;
  logic [11:0]         backward_temporal1;
  logic [11:0]         backward_temporal2;
  logic [11:0]         forward_upper;
  logic [11:0]         forward_temporal1;
  logic [11:0]         forward_temporal2;

  // Interpolator side
  logic         vq_valid;
  logic [63:0]  vq_data;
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
  logic         cur_write_ready;
  logic         nxt_write_ready;
  logic         cur_column_written;
  logic         nxt_column_written;
  logic         write_grant;
  logic         read_enable;
  logic [4:0]   cur422_read_row;
  logic [4:0]   cur422_read_word;
  logic [63:0]  cur422_read_first;
  logic [63:0]  cur422_read_second;
  logic [4:0]   nxt422_read_row;
  logic [4:0]   nxt422_read_word;
  logic [63:0]  nxt422_read_first;
  logic [63:0]  nxt422_read_second;
  logic         pair_valid;
  logic [31:0]  pair_data;
  logic [8:0]   fifo_free;

  // Memory ports
  logic         bank_ce [8];
  logic         bank_we [8];
  logic [7:0]   bank_addr [8];
  logic [63:0]  bank_wdata [8];
  logic [63:0]  bank_rdata [8];
  logic         vs_ce;
  logic         vs_we;
  logic [8:0]   vs_addr;
  logic [63:0]  vs_wdata;
  logic [63:0]  vs_rdata;
  logic         pf_wce;
  logic [7:0]   pf_waddr;
  logic [31:0]  pf_wdata;
  logic         pf_rce;
  logic [7:0]   pf_raddr;
  logic [31:0]  pf_rdata;

  assign scan_out = 8'd0;

  // Panel clock, from clk in scan mode
  kit_clkmux u_clkmux (
    .clk0    (pclk),
    .clk1    (clk),
    .sel     (scan_mode),
    .clk_out (pix_clk)
  );

  // Reset synchronizers
  kit_rst_sync u_rst_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  kit_rst_sync u_rst_pix (
    .clk       (pix_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (pix_rst_n)
  );

  // Tile port
  memc_tile_rx u_tile_rx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_tile_tdata  (s_tile_tdata),
    .s_tile_tvalid (s_tile_tvalid),
    .s_tile_tlast  (s_tile_tlast),
    .s_tile_tready (s_tile_tready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_ready    (beat_ready)
  );

  memc_unpack u_unpack (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_ready      (beat_ready),
    .prev_luma_valid (prev_luma_valid),
    .prev_luma_data  (prev_luma_data),
    .prev_luma_ready (prev_luma_ready),
    .next_luma_valid (next_luma_valid),
    .next_luma_data  (next_luma_data),
    .next_luma_ready (next_luma_ready),
    .block_valid     (block_valid),
    .block_data      (block_data),
    .block_ready     (block_ready),
    .cur422_valid    (cur422_valid),
    .cur422_data     (cur422_data),
    .cur422_ready    (cur422_ready),
    .nxt422_valid    (nxt422_valid),
    .nxt422_data     (nxt422_data),
    .nxt422_ready    (nxt422_ready),
    .config_valid    (config_valid),
    .config_data     (config_data),
    .block_header    (block_header)
  );

  // Configuration
  memc_cfg u_cfg (
    .clk                  (clk),
    .rst_n                (core_rst_n),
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

  // Estimator-side sequencer
  memc_seq u_seq (
    .clk                (clk),
    .rst_n              (core_rst_n),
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

  // Luma windows
  memc_win_luma u_win_prev (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .luma_valid  (prev_luma_valid),
    .luma_data   (prev_luma_data),
    .luma_ready  (prev_luma_ready),
    .has_beat    (prev_has_beat),
    .write       (luma_write),
    .write_slot  (luma_write_slot),
    .write_pair  (luma_write_pair),
    .read_valid  (bwd_read_valid),
    .read_slot   (bwd_read_slot),
    .read_row    (bwd_read_row),
    .read_offset (bwd_read_offset),
    .read_data   (bwd_read_data),
    .bank0_ce    (bank_ce[0]),
    .bank0_we    (bank_we[0]),
    .bank0_addr  (bank_addr[0]),
    .bank0_wdata (bank_wdata[0]),
    .bank0_rdata (bank_rdata[0]),
    .bank1_ce    (bank_ce[1]),
    .bank1_we    (bank_we[1]),
    .bank1_addr  (bank_addr[1]),
    .bank1_wdata (bank_wdata[1]),
    .bank1_rdata (bank_rdata[1])
  );

  memc_win_luma u_win_next (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .luma_valid  (next_luma_valid),
    .luma_data   (next_luma_data),
    .luma_ready  (next_luma_ready),
    .has_beat    (next_has_beat),
    .write       (luma_write),
    .write_slot  (luma_write_slot),
    .write_pair  (luma_write_pair),
    .read_valid  (fwd_read_valid),
    .read_slot   (fwd_read_slot),
    .read_row    (fwd_read_row),
    .read_offset (fwd_read_offset),
    .read_data   (fwd_read_data),
    .bank0_ce    (bank_ce[2]),
    .bank0_we    (bank_we[2]),
    .bank0_addr  (bank_addr[2]),
    .bank0_wdata (bank_wdata[2]),
    .bank0_rdata (bank_rdata[2]),
    .bank1_ce    (bank_ce[3]),
    .bank1_we    (bank_we[3]),
    .bank1_addr  (bank_addr[3]),
    .bank1_wdata (bank_wdata[3]),
    .bank1_rdata (bank_rdata[3])
  );

  // Current block
  memc_curblk u_curblk (
    .clk           (clk),
    .rst_n         (core_rst_n),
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

  // Backward estimator, previous frame
  memc_est #(
    .LANES (LANES)
  ) u_est_bwd (
    .clk                (clk),
    .rst_n              (core_rst_n),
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
    .penalty_temporal   (est_penalty_temporal),
    .penalty_update     (est_penalty_update),
    .upper_vector       (backward_upper),
    .temporal1_vector   (backward_temporal1),
    .temporal2_vector   (backward_temporal2),
    .read_valid         (bwd_read_valid),
    .read_slot          (bwd_read_slot),
    .read_row           (bwd_read_row),
    .read_offset        (bwd_read_offset),
    .read_data          (bwd_read_data),
    .cur_row_data       (cur_row_data),
    .best_vector        (backward_vector),
    .best_sad           (backward_sad)
  );

  // Forward estimator, next frame
  memc_est #(
    .LANES (LANES)
  ) u_est_fwd (
    .clk                (clk),
    .rst_n              (core_rst_n),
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
    .penalty_temporal   (est_penalty_temporal),
    .penalty_update     (est_penalty_update),
    .upper_vector       (forward_upper),
    .temporal1_vector   (forward_temporal1),
    .temporal2_vector   (forward_temporal2),
    .read_valid         (fwd_read_valid),
    .read_slot          (fwd_read_slot),
    .read_row           (fwd_read_row),
    .read_offset        (fwd_read_offset),
    .read_data          (fwd_read_data),
    .cur_row_data       (cur_row_data),
    .best_vector        (forward_vector),
    .best_sad           (forward_sad)
  );

  // Vector store
  memc_vstore u_vstore (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .vin_data           (vin_data),
    .vin_valid          (vin_valid),
    .vin_ready          (vin_ready),
    .vout_data          (vout_data),
    .vout_valid         (vout_valid),
    .vout_ready         (vout_ready),
    .vq_valid           (vq_valid),
    .vq_data            (vq_data),
    .vq_ready           (vq_ready),
    .vs_ce              (vs_ce),
    .vs_we              (vs_we),
    .vs_addr            (vs_addr),
    .vs_wdata           (vs_wdata),
    .vs_rdata           (vs_rdata),
    .stream_pending     (stream_pending),
    .stream_width       (stream_width),
    .stream_height      (stream_height),
    .stream_first       (stream_first),
    .est_first          (est_first),
    .est_take           (est_take),
    .block_begin        (block_begin),
    .block_done         (block_done),
    .next_column        (next_column),
    .next_row           (next_row),
    .next_first_column  (next_first_column),
    .next_first_row     (next_first_row),
    .next_last_column   (next_last_column),
    .next_last_row      (next_last_row),
    .store_ready        (store_ready),
    .backward_vector    (backward_vector),
    .backward_sad       (backward_sad),
    .forward_vector     (forward_vector),
    .forward_sad        (forward_sad),
    .backward_upper     (backward_upper),
    .backward_temporal1 (backward_temporal1),
    .backward_temporal2 (backward_temporal2),
    .forward_upper      (forward_upper),
    .forward_temporal1  (forward_temporal1),
    .forward_temporal2  (forward_temporal2)
  );

  // 4:2:2 windows
  memc_win_422 u_win_cur422 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (cur422_valid),
    .beat_data      (cur422_data),
    .beat_ready     (cur422_ready),
    .write_ready    (cur_write_ready),
    .write_grant    (write_grant),
    .column_written (cur_column_written),
    .read_enable    (read_enable),
    .read_row       (cur422_read_row),
    .read_word      (cur422_read_word),
    .read_first     (cur422_read_first),
    .read_second    (cur422_read_second),
    .bank0_ce       (bank_ce[4]),
    .bank0_we       (bank_we[4]),
    .bank0_addr     (bank_addr[4]),
    .bank0_wdata    (bank_wdata[4]),
    .bank0_rdata    (bank_rdata[4]),
    .bank1_ce       (bank_ce[5]),
    .bank1_we       (bank_we[5]),
    .bank1_addr     (bank_addr[5]),
    .bank1_wdata    (bank_wdata[5]),
    .bank1_rdata    (bank_rdata[5])
  );

  memc_win_422 u_win_nxt422 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (nxt422_valid),
    .beat_data      (nxt422_data),
    .beat_ready     (nxt422_ready),
    .write_ready    (nxt_write_ready),
    .write_grant    (write_grant),
    .column_written (nxt_column_written),
    .read_enable    (read_enable),
    .read_row       (nxt422_read_row),
    .read_word      (nxt422_read_word),
    .read_first     (nxt422_read_first),
    .read_second    (nxt422_read_second),
    .bank0_ce       (bank_ce[6]),
    .bank0_we       (bank_we[6]),
    .bank0_addr     (bank_addr[6]),
    .bank0_wdata    (bank_wdata[6]),
    .bank0_rdata    (bank_rdata[6]),
    .bank1_ce       (bank_ce[7]),
    .bank1_we       (bank_we[7]),
    .bank1_addr     (bank_addr[7]),
    .bank1_wdata    (bank_wdata[7]),
    .bank1_rdata    (bank_rdata[7])
  );

  // Classifier
  memc_class u_class (
    .clk          (clk),
    .rst_n        (core_rst_n),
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

  // Interpolator
  memc_interp u_interp (
    .clk                (clk),
    .rst_n              (core_rst_n),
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
    .cur_read_row       (cur422_read_row),
    .cur_read_word      (cur422_read_word),
    .cur_read_first     (cur422_read_first),
    .cur_read_second    (cur422_read_second),
    .nxt_read_row       (nxt422_read_row),
    .nxt_read_word      (nxt422_read_word),
    .nxt_read_first     (nxt422_read_first),
    .nxt_read_second    (nxt422_read_second),
    .pair_valid         (pair_valid),
    .pair_data          (pair_data),
    .fifo_free          (fifo_free)
  );

  // Panel FIFO
  memc_pfifo u_pfifo (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .pair_valid (pair_valid),
    .pair_data  (pair_data),
    .fifo_free  (fifo_free),
    .pix_clk    (pix_clk),
    .pix_rst_n  (pix_rst_n),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .pf_wce     (pf_wce),
    .pf_waddr   (pf_waddr),
    .pf_wdata   (pf_wdata),
    .pf_rce     (pf_rce),
    .pf_raddr   (pf_raddr),
    .pf_rdata   (pf_rdata)
  );

  // Window memories
  kit_sram_256x64 b0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  kit_sram_256x64 b1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  kit_sram_256x64 b2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  kit_sram_256x64 b3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  kit_sram_256x64 b4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  kit_sram_256x64 b5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  kit_sram_256x64 b6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  kit_sram_256x64 b7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

  // Vector store memory
  kit_sram_512x64 vs (
    .clk   (clk),
    .ce    (vs_ce),
    .we    (vs_we),
    .addr  (vs_addr),
    .wdata (vs_wdata),
    .rdata (vs_rdata)
  );

  // Panel FIFO memory
  kit_sram_2p256x32 pf (
    .wclk  (clk),
    .wce   (pf_wce),
    .waddr (pf_waddr),
    .wdata (pf_wdata),
    .rclk  (pix_clk),
    .rce   (pf_rce),
    .raddr (pf_raddr),
    .rdata (pf_rdata)
  );

endmodule
