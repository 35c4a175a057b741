// Single-port 256 x 64 memory with read-data flops next to the macro pins. A read requested in cycle t
// (ce=1, we=0) is in the macro output during cycle t+1; rdata_q loads it at the edge that ends t+1 and
// holds it until the next read.
module kit_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_dout;
  logic        read_q;
  logic [63:0] rdata_q;

  // Macro
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (ce),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Read in the previous cycle
  always_ff @(posedge clk) begin
    read_q <= ce & ~we;
  end

  // Read-data flops
  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata_q <= macro_dout;
    end
  end

  assign rdata = rdata_q;

  // Read-data capture
  assert property (@(posedge clk) $past(read_q) -> rdata_q == $past(macro_dout));

endmodule
