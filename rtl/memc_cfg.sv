// Frame configuration. Configuration headers write the pending set at any time. The set passes down three
// copies, each loaded at its own side's frame start: the stream set when the unpacker takes the first current
// block of a frame, the estimator set when the estimators start that frame, and the interpolator set when the
// interpolator does. A side takes only a set that the side before has loaded and not yet passed on, and the
// estimators pass on a set only after the interpolator has taken the one before, so every side works on a frame
// with that frame's set.
module memc_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // Configuration header
  input  logic        config_valid,
  // The type and reserved bits of the header are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0] config_data,
  /* verilator lint_on UNUSEDSIGNAL */
  // Current-block headers
  input  logic        block_header,
  // Stream set
  output logic        stream_pending,
  output logic [7:0]  stream_width,
  output logic [7:0]  stream_height,
  output logic        stream_first,
  // Estimator side
  output logic        est_pending,
  input  logic        est_take,
  output logic [7:0]  est_width,
  output logic [7:0]  est_height,
  output logic        est_first,
  output logic [7:0]  est_penalty_temporal,
  output logic [7:0]  est_penalty_update,
  // Interpolator side
  output logic        int_pending,
  input  logic        int_take,
  output logic [7:0]  int_width,
  output logic [7:0]  int_height,
  output logic [15:0] int_class_sad,
  output logic [7:0]  int_class_vector
);

  logic [7:0]  field_width;
  logic [7:0]  field_height;
  logic [7:0]  clamped_width;
  logic [7:0]  clamped_height;
  logic        frame_start_q;
  logic [7:0]  column_q;
  logic [6:0]  row_q;
  logic        stream_pending_q;
  logic        est_pending_q;
  logic        stream_take;
  logic        est_load;
  logic        int_load;
  logic        pending_clk;
  logic        stream_clk;
  logic        est_clk;
  logic        int_clk;

  // Pending set
  logic [7:0]  pending_width;
  logic [7:0]  pending_height;
  logic        pending_first;
  logic [7:0]  pending_penalty_temporal;
  logic [7:0]  pending_penalty_update;
  logic [15:0] pending_class_sad;
  logic [7:0]  pending_class_vector;

  // Stream and estimator sets beyond their outputs
  logic [7:0]  stream_penalty_temporal;
  logic [7:0]  stream_penalty_update;
  logic [15:0] stream_class_sad;
  logic [7:0]  stream_class_vector;
  logic [15:0] est_class_sad;
  logic [7:0]  est_class_vector;

  // Size clamps
  assign field_width = config_data[15:8];
  assign field_height = config_data[23:16];

  always_comb begin
    if (field_width < 8'd2) begin
      clamped_width = 8'd2;
    end else if (field_width > 8'd160) begin
      clamped_width = 8'd160;
    end else begin
      clamped_width = field_width;
    end
  end

  always_comb begin
    if (field_height < 8'd2) begin
      clamped_height = 8'd2;
    end else if (field_height > 8'd90) begin
      clamped_height = 8'd90;
    end else begin
      clamped_height = field_height;
    end
  end

  // Frame starts in the stream. The stream set is always free by then: a block header moves only after the
  // block before has found a free buffer, so the estimators have begun the block two before, and a frame has at
  // least four blocks, so they have begun the frame and taken its set.
  assign stream_take = block_header & frame_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_q <= 1'b1;
      column_q <= 8'd0;
      row_q <= 7'd0;
    end else if (stream_take) begin
      frame_start_q <= 1'b0;
      column_q <= 8'd1;
      row_q <= 7'd0;
    end else if (block_header) begin
      if (column_q == stream_width - 8'd1) begin
        column_q <= 8'd0;
        row_q <= row_q + 7'd1;
        frame_start_q <= row_q == stream_height[6:0] - 7'd1;
      end else begin
        column_q <= column_q + 8'd1;
      end
    end
  end

  // Hand-over between the sides
  assign est_load = est_take & est_pending;
  assign int_load = int_take & int_pending;
  assign stream_pending = stream_pending_q;
  assign est_pending = stream_pending_q & ~est_pending_q;
  assign int_pending = est_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_pending_q <= 1'b0;
      est_pending_q <= 1'b0;
    end else begin
      if (stream_take) begin
        stream_pending_q <= 1'b1;
      end else if (est_load) begin
        stream_pending_q <= 1'b0;
      end
      if (est_load) begin
        est_pending_q <= 1'b1;
      end else if (int_load) begin
        est_pending_q <= 1'b0;
      end
    end
  end

  // Register clock gates
  kit_icg u_gate_pending (
    .clk     (clk),
    .en      (config_valid | stream_take),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  kit_icg u_gate_stream (
    .clk     (clk),
    .en      (stream_take),
    .test_en (scan_en),
    .gclk    (stream_clk)
  );

  kit_icg u_gate_est (
    .clk     (clk),
    .en      (est_load),
    .test_en (scan_en),
    .gclk    (est_clk)
  );

  kit_icg u_gate_int (
    .clk     (clk),
    .en      (int_load),
    .test_en (scan_en),
    .gclk    (int_clk)
  );

  // Pending set: 720p, first frame, after reset; taking it clears first, so that a frame without a header of
  // its own continues the sequence
  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_width <= 8'd160;
      pending_height <= 8'd90;
      pending_first <= 1'b1;
      pending_penalty_temporal <= 8'd0;
      pending_penalty_update <= 8'd0;
      pending_class_sad <= 16'd0;
      pending_class_vector <= 8'd0;
    end else if (config_valid) begin
      pending_width <= clamped_width;
      pending_height <= clamped_height;
      pending_first <= config_data[24];
      pending_penalty_temporal <= config_data[39:32];
      pending_penalty_update <= config_data[47:40];
      pending_class_sad <= config_data[63:48];
      pending_class_vector <= config_data[71:64];
    end else begin
      pending_first <= 1'b0;
    end
  end

  // Stream set
  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_width <= 8'd0;
      stream_height <= 8'd0;
      stream_first <= 1'b0;
      stream_penalty_temporal <= 8'd0;
      stream_penalty_update <= 8'd0;
      stream_class_sad <= 16'd0;
      stream_class_vector <= 8'd0;
    end else begin
      stream_width <= pending_width;
      stream_height <= pending_height;
      stream_first <= pending_first;
      stream_penalty_temporal <= pending_penalty_temporal;
      stream_penalty_update <= pending_penalty_update;
      stream_class_sad <= pending_class_sad;
      stream_class_vector <= pending_class_vector;
    end
  end

  // Estimator side set
  always_ff @(posedge est_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_width <= 8'd0;
      est_height <= 8'd0;
      est_first <= 1'b0;
      est_penalty_temporal <= 8'd0;
      est_penalty_update <= 8'd0;
      est_class_sad <= 16'd0;
      est_class_vector <= 8'd0;
    end else begin
      est_width <= stream_width;
      est_height <= stream_height;
      est_first <= stream_first;
      est_penalty_temporal <= stream_penalty_temporal;
      est_penalty_update <= stream_penalty_update;
      est_class_sad <= stream_class_sad;
      est_class_vector <= stream_class_vector;
    end
  end

  // Interpolator side set
  always_ff @(posedge int_clk or negedge rst_n) begin
    if (!rst_n) begin
      int_width <= 8'd0;
      int_height <= 8'd0;
      int_class_sad <= 16'd0;
      int_class_vector <= 8'd0;
    end else begin
      int_width <= est_width;
      int_height <= est_height;
      int_class_sad <= est_class_sad;
      int_class_vector <= est_class_vector;
    end
  end

  // A side takes a set only when one is pending for it, and the stream set is free at every frame start
  assert property (@(posedge clk) !est_take || est_pending);
  assert property (@(posedge clk) !int_take || int_pending);
  assert property (@(posedge clk) !(config_valid && block_header));
  assert property (@(posedge clk) !(stream_take && stream_pending_q));

endmodule
