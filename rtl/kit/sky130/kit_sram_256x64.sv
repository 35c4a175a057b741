// Single-port 256 x 64 memory from two 32-bit macros side by side, on their read-write port 0. A read
// requested in cycle t (ce=1, we=0) is in the macro output during the second half of cycle t+1; rdata_q
// loads it at the edge that ends t+1 and holds it until the next read.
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

  // Low half
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_low (
    .clk0   (clk),
    .csb0   (~ce),
    .web0   (~we),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (wdata[31:0]),
    .dout0  (macro_dout[31:0]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  // High half
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_high (
    .clk0   (clk),
    .csb0   (~ce),
    .web0   (~we),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (wdata[63:32]),
    .dout0  (macro_dout[63:32]),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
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
