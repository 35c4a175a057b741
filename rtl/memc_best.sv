// Compare and select (E6): the first candidate of a block is taken as it is, every later one only at a
// strictly lower cost, so on equal cost the earlier candidate stays.
module memc_best (
  input  logic        clk,
  // E6
  input  logic        evaluate,
  input  logic        first_candidate,
  input  logic [14:0] cost,
  input  logic [13:0] sad,
  input  logic [11:0] vector,
  output logic        better,
  // Best so far
  output logic [11:0] best_vector,
  output logic [13:0] best_sad
);

  logic [14:0] best_cost_q;
  logic [13:0] best_sad_q;
  logic [11:0] best_vector_q;

  assign better = cost < best_cost_q;

  always_ff @(posedge clk) begin
    if (evaluate && (first_candidate || better)) begin
      best_cost_q <= cost;
      best_sad_q <= sad;
      best_vector_q <= vector;
    end
  end

  assign best_vector = best_vector_q;
  assign best_sad = best_sad_q;

endmodule
