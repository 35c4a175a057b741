// Flop with active-low asynchronous clear, from the Liberty function
module sg13g2_dfrbp_1 (
  output reg  Q,
  output wire Q_N,
  input  wire CLK,
  input  wire D,
  input  wire RESET_B
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

  assign Q_N = ~Q;

endmodule
