// Two-port 256 x 32 memory from one macro: port 0 writes on wclk, port 1 reads on rclk. A read requested
// in rclk cycle t is in the macro output during the second half of cycle t+1; rdata_q loads it at the edge
// that ends t+1 and holds it until the next read.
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
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (wclk),
    .csb0   (~wce),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (waddr),
    .din0   (wdata),
    .dout0  (),
    .clk1   (rclk),
    .csb1   (~rce),
    .addr1  (raddr),
    .dout1  (macro_dout)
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
