// Latch transparent while GATE_N is low, with active-low clear, from the Liberty function
module sg13g2_dllrq_1 (
  output reg  Q,
  input  wire D,
  input  wire GATE_N,
  input  wire RESET_B
);

  always_latch begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (!GATE_N) begin
      Q = D;
    end
  end

endmodule
