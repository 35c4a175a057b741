// Clock gate, from the Liberty function: int_GATE is a latch of GATE | SCE, transparent while CLK is low,
// and GCLK = CLK & int_GATE. A flop on GCLK therefore sees the enable of before the rising edge.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg int_gate;

  always_latch begin
    if (!CLK) begin
      int_gate = GATE | SCE;
    end
  end

  assign GCLK = CLK & int_gate;

endmodule
