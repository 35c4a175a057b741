// SAD lanes of one estimator: absolute differences of one row (E3), their sum (E4), and the candidate's
// accumulated SAD and cost, the cost starting from the candidate's penalty (E5).
module memc_sad #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  // E3
  input  logic [8*LANES-1:0]   reference,
  input  logic [8*LANES-1:0]   current,
  // E5
  input  logic                 first_row,
  input  logic [7:0]           penalty,
  // E6
  output logic [13:0]          sad,
  output logic [14:0]          cost
);

  function automatic int sum_width(input int lanes);
    int width;
    width = 8;
    while ((1 << (width - 8)) < lanes) begin
      width++;
    end
    return width;
  endfunction

  localparam int SUM_WIDTH = sum_width(LANES);

  logic [7:0]           difference_q [LANES];
  logic [SUM_WIDTH-1:0] tree [2*LANES-1];
  logic [SUM_WIDTH-1:0] row_sum_q;
  logic [13:0]          sad_q;
  logic [14:0]          cost_q;

  // E3 absolute differences
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane++) begin : g_lane
      logic [7:0] a;
      logic [7:0] b;

      assign a = current[8*lane +: 8];
      assign b = reference[8*lane +: 8];

      always_ff @(posedge clk) begin
        difference_q[lane] <= (a > b) ? a - b : b - a;
      end
    end
  endgenerate

  // E4 adder tree, leaves at LANES-1 to 2 LANES-2
  always_comb begin
    for (int leaf = 0; leaf < LANES; leaf++) begin
      tree[LANES - 1 + leaf] = SUM_WIDTH'(difference_q[leaf]);
    end
    for (int node = LANES - 2; node >= 0; node--) begin
      tree[node] = tree[2 * node + 1] + tree[2 * node + 2];
    end
  end

  always_ff @(posedge clk) begin
    row_sum_q <= tree[0];
  end

  // E5 accumulation
  always_ff @(posedge clk) begin
    sad_q <= (first_row ? 14'd0 : sad_q) + 14'(row_sum_q);
    cost_q <= (first_row ? {7'd0, penalty} : cost_q) + 15'(row_sum_q);
  end

  assign sad = sad_q;
  assign cost = cost_q;

endmodule
