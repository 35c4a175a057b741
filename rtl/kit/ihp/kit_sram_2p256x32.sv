// Two-port 256 x 32 memory: port A writes on wclk, port B reads on rclk. A read requested in rclk cycle t
// is in the macro output during cycle t+1; rdata_q loads it at the edge that ends t+1 and holds it until
// the next read.
module kit_sram_2p256x32 (
  input  logic        wclk,
  input  logic        wce,
  input  logic [7:0]  waddr,
  input  logic [31:0] wdata,
  input  logic        rclk,
  input  logic        rce,
  input  logic [7:0]  raddr,
  output logic [31:0] rdata
);

  logic [31:0] macro_dout;
  logic        read_q;
  logic [31:0] rdata_q;

  // Macro
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (wclk),
    .A_MEN       (wce),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (waddr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (rclk),
    .B_MEN       (rce),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (raddr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Read in the previous cycle
  always_ff @(posedge rclk) begin
    read_q <= rce;
  end

  // Read-data flops
  always_ff @(posedge rclk) begin
    if (read_q) begin
      rdata_q <= macro_dout;
    end
  end

  assign rdata = rdata_q;

  // Read-data capture
  assert property (@(posedge rclk) $past(read_q) -> rdata_q == $past(macro_dout));

endmodule
