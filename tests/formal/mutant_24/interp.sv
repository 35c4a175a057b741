// Proof of mutant 24, interpolator part. Two interpolators take the same free inputs but for their free counts:
// fifo_a, the original FIFO's, and fifo_b, the mutated FIFO's. The second interpolator is a renamed copy
// (memc_interp__gate) of the unchanged module, so that the check can be run on a changed one. The FIFO and pairs
// parts (fifo.sv, pairs.sv) show that in every step where the block start of the interpolator looks at the free
// count, both counts pass or fail the test (fifo_free >= 32) alike. Outside those steps fifo_b is free; in them it
// is free within the values that the test judges as it judges fifo_a (the free value fifo_other where the test
// judges it so, else fifo_a). This covers every pair of counts that those parts allow. The outputs of both
// interpolators must be equal at every step. They include pair_valid and pair_data, the FIFO's inputs from the
// interpolator, so the FIFO part's premise of equal FIFO inputs holds as well. Each part's premise at a step rests
// on the others' results at that step's inputs and before, so the three parts together prove the memc with the
// mutated FIFO equal to the original for every input sequence.
module mutant24_interp_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         int_pending,
  input  logic [7:0]   int_width,
  input  logic [7:0]   int_height,
  input  logic         vq_valid,
  input  logic [63:0]  vq_data,
  input  logic         class_done,
  input  logic         class_covering,
  input  logic         class_uncovering,
  input  logic         cur_write_ready,
  input  logic         nxt_write_ready,
  input  logic         cur_column_written,
  input  logic         nxt_column_written,
  input  logic [63:0]  cur_read_first,
  input  logic [63:0]  cur_read_second,
  input  logic [63:0]  nxt_read_first,
  input  logic [63:0]  nxt_read_second,
  input  logic [8:0]   fifo_a,
  input  logic [8:0]   fifo_other
);

  logic [109:0] observed_a;
  logic [109:0] observed_b;
  logic         start_window;
  logic [8:0]   fifo_b;

  memc_interp u_a (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .int_pending        (int_pending),
    .int_take           (observed_a[109]),
    .int_width          (int_width),
    .int_height         (int_height),
    .vq_valid           (vq_valid),
    .vq_data            (vq_data),
    .vq_ready           (observed_a[108]),
    .class_valid        (observed_a[107]),
    .class_left_dx      (observed_a[106:100]),
    .class_left_dy      (observed_a[99:95]),
    .class_right_dx     (observed_a[94:88]),
    .class_right_dy     (observed_a[87:83]),
    .class_fwd_sad      (observed_a[82:69]),
    .class_bwd_sad      (observed_a[68:55]),
    .class_done         (class_done),
    .class_covering     (class_covering),
    .class_uncovering   (class_uncovering),
    .cur_write_ready    (cur_write_ready),
    .nxt_write_ready    (nxt_write_ready),
    .cur_column_written (cur_column_written),
    .nxt_column_written (nxt_column_written),
    .write_grant        (observed_a[54]),
    .read_enable        (observed_a[53]),
    .cur_read_row       (observed_a[52:48]),
    .cur_read_word      (observed_a[47:43]),
    .cur_read_first     (cur_read_first),
    .cur_read_second    (cur_read_second),
    .nxt_read_row       (observed_a[42:38]),
    .nxt_read_word      (observed_a[37:33]),
    .nxt_read_first     (nxt_read_first),
    .nxt_read_second    (nxt_read_second),
    .pair_valid         (observed_a[32]),
    .pair_data          (observed_a[31:0]),
    .fifo_free          (fifo_a)
  );

  memc_interp__gate u_b (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .int_pending        (int_pending),
    .int_take           (observed_b[109]),
    .int_width          (int_width),
    .int_height         (int_height),
    .vq_valid           (vq_valid),
    .vq_data            (vq_data),
    .vq_ready           (observed_b[108]),
    .class_valid        (observed_b[107]),
    .class_left_dx      (observed_b[106:100]),
    .class_left_dy      (observed_b[99:95]),
    .class_right_dx     (observed_b[94:88]),
    .class_right_dy     (observed_b[87:83]),
    .class_fwd_sad      (observed_b[82:69]),
    .class_bwd_sad      (observed_b[68:55]),
    .class_done         (class_done),
    .class_covering     (class_covering),
    .class_uncovering   (class_uncovering),
    .cur_write_ready    (cur_write_ready),
    .nxt_write_ready    (nxt_write_ready),
    .cur_column_written (cur_column_written),
    .nxt_column_written (nxt_column_written),
    .write_grant        (observed_b[54]),
    .read_enable        (observed_b[53]),
    .cur_read_row       (observed_b[52:48]),
    .cur_read_word      (observed_b[47:43]),
    .cur_read_first     (cur_read_first),
    .cur_read_second    (cur_read_second),
    .nxt_read_row       (observed_b[42:38]),
    .nxt_read_word      (observed_b[37:33]),
    .nxt_read_first     (nxt_read_first),
    .nxt_read_second    (nxt_read_second),
    .pair_valid         (observed_b[32]),
    .pair_data          (observed_b[31:0]),
    .fifo_free          (fifo_b)
  );

  assign start_window = ~u_a.running | u_a.block_end;

  // One step of the formal model is one clk cycle, in which the clock-gate latches are open
  always_comb begin
    clock_low: assume (!clk);
  end

  // MEMC interface and function, Ports: scan_en is 0 in functional operation
  always_comb begin
    no_scan_shift: assume (!scan_en);
  end

  // Result of the FIFO and pairs parts
  assign fifo_b = (!start_window || ((fifo_other >= 9'd32) == (fifo_a >= 9'd32))) ? fifo_other : fifo_a;

  always_comb begin
    outputs_equal: assert (observed_a == observed_b);
  end

endmodule
