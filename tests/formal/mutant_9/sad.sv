// Proof of mutant 9, SAD part. In the mutated memc the luma window may return other data than the original in a
// cycle whose read three cycles before was not valid (window part, window.sv). This part shows that the
// estimator's SAD lanes never carry such data into a compare: the configuration, the sequencer and one estimator
// run as in memc from free inputs (tests/formal/mutant_9/scope.sv), and next to the estimator's own SAD lanes a
// second copy (memc_sad__gate, unchanged) takes the same inputs, except that its window data is free in every
// cycle whose read three cycles before was not valid. In every step with a valid E6 stage (tag_valid_q[6]), both
// copies must give the same cost and SAD. These steps hold every compare of memc_best and every block end, where
// memc_cand reads the compare's result (candidate part, cand.sv).
module mutant9_sad_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        config_valid,
  input  logic [71:0] config_data,
  input  logic        block_header,
  input  logic        int_take,
  input  logic        prev_has_beat,
  input  logic        next_has_beat,
  input  logic        cur_next_full,
  input  logic        store_ready,
  input  logic [11:0] upper_vector,
  input  logic [11:0] temporal1_vector,
  input  logic [11:0] temporal2_vector,
  input  logic [63:0] read_data,
  input  logic [63:0] read_data_other,
  input  logic [63:0] cur_row_data
);

  logic [91:0]  seq_observed;
  logic [92:0]  cfg_observed;
  logic [1:0]   right_near;
  logic [5:0]   est_reads;
  logic [3:0]   read_slot;
  logic [3:0]   read_offset;
  logic [25:0]  est_result;
  logic [63:0]  reference_other;
  logic [13:0]  sad_other;
  logic [14:0]  cost_other;

  mutant9_scope u_scope (
    .*
  );

  // Window data of the second copy: the original's three cycles after a valid read, else free
  assign reference_other = u_scope.u_seq_est.u_est.tag_valid_q[3] ? read_data : read_data_other;

  memc_sad__gate #(
    .LANES (8)
  ) u_other (
    .clk       (u_scope.u_seq_est.u_est.u_sad.clk),
    .reference (reference_other),
    .current   (u_scope.u_seq_est.u_est.u_sad.current),
    .first_row (u_scope.u_seq_est.u_est.u_sad.first_row),
    .penalty   (u_scope.u_seq_est.u_est.u_sad.penalty),
    .sad       (sad_other),
    .cost      (cost_other)
  );

  // One step of the formal model is one clk cycle, in which the clock-gate latches are open
  always_comb begin
    clock_low: assume (!clk);
  end

  // MEMC interface and function, Ports: scan_en is 0 in functional operation
  always_comb begin
    no_scan_shift: assume (!scan_en);
  end

  always_comb begin
    equal: assert (!u_scope.u_seq_est.u_est.tag_valid_q[6]
                   || ({sad_other, cost_other} == {u_scope.u_seq_est.u_est.u_sad.sad, u_scope.u_seq_est.u_est.u_sad.cost}));
  end

endmodule
