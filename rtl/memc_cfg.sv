// Frame configuration. A configuration header is written, with its frame size clamped, into the pending
// set; the estimator side and the interpolator side each copy it into their own active set when they
// start a frame. The pending set stays occupied, and further headers wait, until both sides have taken it.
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
  output logic        config_ready,
  // Pending set
  output logic        est_pending,
  output logic        int_pending,
  output logic [7:0]  pending_width,
  output logic [7:0]  pending_height,
  output logic        pending_first,
  // Estimator side
  input  logic        est_take,
  output logic [7:0]  est_width,
  output logic [7:0]  est_height,
  output logic        est_first,
  output logic [7:0]  est_penalty_temporal,
  output logic [7:0]  est_penalty_update,
  // Interpolator side
  input  logic        int_take,
  output logic [7:0]  int_width,
  output logic [7:0]  int_height,
  output logic [15:0] int_class_sad,
  output logic [7:0]  int_class_vector
);

  logic        occupied_q;
  logic        est_taken_q;
  logic        int_taken_q;
  logic        write;
  logic        est_load;
  logic        int_load;
  logic        est_done;
  logic        int_done;
  logic [7:0]  field_width;
  logic [7:0]  field_height;
  logic [7:0]  clamped_width;
  logic [7:0]  clamped_height;
  logic        pending_clk;
  logic        est_clk;
  logic        int_clk;
  logic [7:0]  pending_penalty_temporal;
  logic [7:0]  pending_penalty_update;
  logic [15:0] pending_class_sad;
  logic [7:0]  pending_class_vector;

  assign config_ready = ~occupied_q;
  assign write = config_valid & ~occupied_q;
  assign est_pending = occupied_q & ~est_taken_q;
  assign int_pending = occupied_q & ~int_taken_q;
  assign est_load = est_take & est_pending;
  assign int_load = int_take & int_pending;
  assign est_done = est_taken_q | est_load;
  assign int_done = int_taken_q | int_load;

  // Pending set state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied_q <= 1'b0;
      est_taken_q <= 1'b0;
      int_taken_q <= 1'b0;
    end else if (write) begin
      occupied_q <= 1'b1;
      est_taken_q <= 1'b0;
      int_taken_q <= 1'b0;
    end else if (est_done && int_done) begin
      occupied_q <= 1'b0;
      est_taken_q <= 1'b0;
      int_taken_q <= 1'b0;
    end else begin
      est_taken_q <= est_done;
      int_taken_q <= int_done;
    end
  end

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

  // Register clock gates
  kit_icg u_gate_pending (
    .clk     (clk),
    .en      (write),
    .test_en (scan_en),
    .gclk    (pending_clk)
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

  // Pending set
  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_width <= 8'd0;
      pending_height <= 8'd0;
      pending_first <= 1'b0;
      pending_penalty_temporal <= 8'd0;
      pending_penalty_update <= 8'd0;
      pending_class_sad <= 16'd0;
      pending_class_vector <= 8'd0;
    end else begin
      pending_width <= clamped_width;
      pending_height <= clamped_height;
      pending_first <= config_data[24];
      pending_penalty_temporal <= config_data[39:32];
      pending_penalty_update <= config_data[47:40];
      pending_class_sad <= config_data[63:48];
      pending_class_vector <= config_data[71:64];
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
    end else begin
      est_width <= pending_width;
      est_height <= pending_height;
      est_first <= pending_first;
      est_penalty_temporal <= pending_penalty_temporal;
      est_penalty_update <= pending_penalty_update;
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
      int_width <= pending_width;
      int_height <= pending_height;
      int_class_sad <= pending_class_sad;
      int_class_vector <= pending_class_vector;
    end
  end

  // A side takes a set only when one is pending for it
  assert property (@(posedge clk) !est_take || est_pending);
  assert property (@(posedge clk) !int_take || int_pending);

endmodule
