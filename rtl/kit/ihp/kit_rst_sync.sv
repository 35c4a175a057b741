// Reset synchronizer: asserts asynchronously with rst_n and releases two clk edges after it. In scan mode
// the output follows rst_n directly, so that the reset is controlled from the pin.
module kit_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  sg13g2_dfrbp_1 u_stage1 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (1'b1),
    .Q       (stage1_q),
    .Q_N     ()
  );

  sg13g2_dfrbp_1 u_stage2 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (stage1_q),
    .Q       (stage2_q),
    .Q_N     ()
  );

  // Scan bypass
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2_q),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (rst_n_out)
  );

endmodule
