// Block classifier. A block lies on a motion edge when the forward vectors of its left and right
// neighbours differ by more than the vector threshold; on an edge, the SADs of its own forward and
// backward vectors decide between covering, uncovering and normal. Two stages: differences and margin
// sums, then the comparisons.
module memc_class (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [6:0]  left_dx,
  input  logic [4:0]  left_dy,
  input  logic [6:0]  right_dx,
  input  logic [4:0]  right_dy,
  input  logic [13:0] fwd_sad,
  input  logic [13:0] bwd_sad,
  input  logic [15:0] class_sad,
  input  logic [7:0]  class_vector,
  output logic        out_valid,
  output logic        covering,
  output logic        uncovering
);

  logic        stage_valid;
  logic [7:0]  dx_difference;
  logic [5:0]  dy_difference;
  logic [6:0]  dx_distance;
  logic [4:0]  dy_distance;
  logic [16:0] bwd_margin;
  logic [16:0] fwd_margin;
  logic [6:0]  stage_dx_distance;
  logic [4:0]  stage_dy_distance;
  logic [13:0] stage_fwd_sad;
  logic [13:0] stage_bwd_sad;
  logic [16:0] stage_bwd_margin;
  logic [16:0] stage_fwd_margin;
  logic [7:0]  stage_class_vector;
  logic [7:0]  distance;
  logic        edge_found;
  logic        fwd_worse;
  logic        bwd_worse;

  // Vector differences
  assign dx_difference = {left_dx[6], left_dx} - {right_dx[6], right_dx};
  assign dy_difference = {left_dy[4], left_dy} - {right_dy[4], right_dy};
  assign dx_distance = dx_difference[7] ? 7'd0 - dx_difference[6:0] : dx_difference[6:0];
  assign dy_distance = dy_difference[5] ? 5'd0 - dy_difference[4:0] : dy_difference[4:0];

  // SAD margins
  assign bwd_margin = {3'd0, bwd_sad} + {1'b0, class_sad};
  assign fwd_margin = {3'd0, fwd_sad} + {1'b0, class_sad};

  // First stage
  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_dx_distance <= dx_distance;
      stage_dy_distance <= dy_distance;
      stage_fwd_sad <= fwd_sad;
      stage_bwd_sad <= bwd_sad;
      stage_bwd_margin <= bwd_margin;
      stage_fwd_margin <= fwd_margin;
      stage_class_vector <= class_vector;
    end
  end

  // Comparisons
  assign distance = {1'b0, stage_dx_distance} + {3'd0, stage_dy_distance};
  assign edge_found = distance > stage_class_vector;
  assign fwd_worse = {3'd0, stage_fwd_sad} > stage_bwd_margin;
  assign bwd_worse = {3'd0, stage_bwd_sad} > stage_fwd_margin;

  // Second stage
  always_ff @(posedge clk) begin
    if (stage_valid) begin
      covering <= edge_found & fwd_worse;
      uncovering <= edge_found & ~fwd_worse & bwd_worse;
    end
  end

  // Valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      out_valid <= stage_valid;
    end
  end

endmodule
