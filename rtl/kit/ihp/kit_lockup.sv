module kit_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Transparent while clk is low
  sg13g2_dllrq_1 u_cell (
    .D       (d),
    .GATE_N  (clk),
    .RESET_B (1'b1),
    .Q       (q)
  );

endmodule
