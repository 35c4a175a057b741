module kit_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Transparent while clk is low
  sky130_fd_sc_hd__dlxtn_1 u_cell (
    .D      (d),
    .GATE_N (clk),
    .Q      (q)
  );

endmodule
