// Proof of mutant 24, FIFO part (kit_sync: in the first read-pointer synchronizer of memc_pfifo, the D pin of the
// second stage stuck at 1). The original panel FIFO runs from free inputs, both clocks and both resets free, with
// its memory outside (pf_rdata is free; the memory ports are among the outputs compared). The mutated FIFO
// (memc_pfifo__gate) takes exactly the same inputs. All its outputs but fifo_free must equal the original's at
// every step. fifo_free is computed from the write pointer of the cycle before; in every step where that pointer
// was a multiple of 32, that is where the number of pairs written up to the cycle before is, the test
// (fifo_free >= 32) must come out the same for both. The pairs part (pairs.sv) shows that the interpolator makes
// the test only in such steps: an error in the low five bits of the read pointer cannot move 256 + read - write
// across a multiple of 32 when write is one.
module mutant24_fifo_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pair_valid,
  input  logic [31:0]  pair_data,
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         pix_ready,
  input  logic [31:0]  pf_rdata
);

  logic         outputs_equal;
  logic         start_test_equal;
  logic [8:0]   fifo_free_a;
  logic [31:0]  pix_data_a;
  logic         pix_valid_a;
  logic         pf_wce_a;
  logic [7:0]   pf_waddr_a;
  logic [31:0]  pf_wdata_a;
  logic         pf_rce_a;
  logic [7:0]   pf_raddr_a;
  logic [8:0]   fifo_free_b;
  logic [31:0]  pix_data_b;
  logic         pix_valid_b;
  logic         pf_wce_b;
  logic [7:0]   pf_waddr_b;
  logic [31:0]  pf_wdata_b;
  logic         pf_rce_b;
  logic [7:0]   pf_raddr_b;
  logic [4:0]   pairs_q;
  logic [4:0]   pairs_before_q;

  memc_pfifo u_original (
    .clk        (clk),
    .rst_n      (rst_n),
    .pair_valid (pair_valid),
    .pair_data  (pair_data),
    .fifo_free  (fifo_free_a),
    .pix_clk    (pix_clk),
    .pix_rst_n  (pix_rst_n),
    .pix_data   (pix_data_a),
    .pix_valid  (pix_valid_a),
    .pix_ready  (pix_ready),
    .pf_wce     (pf_wce_a),
    .pf_waddr   (pf_waddr_a),
    .pf_wdata   (pf_wdata_a),
    .pf_rce     (pf_rce_a),
    .pf_raddr   (pf_raddr_a),
    .pf_rdata   (pf_rdata)
  );

  memc_pfifo__gate u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .pair_valid (pair_valid),
    .pair_data  (pair_data),
    .fifo_free  (fifo_free_b),
    .pix_clk    (pix_clk),
    .pix_rst_n  (pix_rst_n),
    .pix_data   (pix_data_b),
    .pix_valid  (pix_valid_b),
    .pix_ready  (pix_ready),
    .pf_wce     (pf_wce_b),
    .pf_waddr   (pf_waddr_b),
    .pf_wdata   (pf_wdata_b),
    .pf_rce     (pf_rce_b),
    .pf_raddr   (pf_raddr_b),
    .pf_rdata   (pf_rdata)
  );

  // Pairs written since reset, modulo 32, up to the cycle before; reset with the FIFO's clk-side reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_q <= 5'd0;
      pairs_before_q <= 5'd0;
    end else begin
      pairs_q <= pairs_q + {4'd0, pair_valid};
      pairs_before_q <= pairs_q;
    end
  end

  assign outputs_equal = {pix_data_a, pix_valid_a, pf_wce_a, pf_waddr_a, pf_wdata_a, pf_rce_a, pf_raddr_a}
                         == {pix_data_b, pix_valid_b, pf_wce_b, pf_waddr_b, pf_wdata_b, pf_rce_b, pf_raddr_b};
  assign start_test_equal = (pairs_before_q != 5'd0) || ((fifo_free_a >= 9'd32) == (fifo_free_b >= 9'd32));

  // One property, so that the prover works on a single output
  always_comb begin
    equal: assert (outputs_equal && start_test_equal);
  end

endmodule
