// Scan chain flush test of a memc netlist. In shift (scan_mode and scan_en high, clk at 40 ns) the bench fills
// every chain with zeros, then shifts in one pattern a chain, a one followed by alternating and pseudo-random
// bits, and checks that scan_out[i] repeats scan_in[i] delayed by exactly the length of chain i.
`timescale 1ns / 1ps

module memc_scan_tb;

  localparam int CHAINS = 8;
  localparam int ALTERNATING = 32;
  localparam int EXTRA = 64;

  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic [255:0] s_tile_tdata;
  logic         s_tile_tvalid;
  logic         s_tile_tlast;
  logic [63:0]  vin_data;
  logic         vin_valid;
  logic         vout_ready;
  logic         pix_ready;
  // Functional outputs, not observed in shift
  /* verilator lint_off UNUSEDSIGNAL */
  logic         s_tile_tready;
  logic         vin_ready;
  logic [63:0]  vout_data;
  logic         vout_valid;
  logic [31:0]  pix_data;
  logic         pix_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  memc dut (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .s_tile_tdata  (s_tile_tdata),
    .s_tile_tvalid (s_tile_tvalid),
    .s_tile_tlast  (s_tile_tlast),
    .s_tile_tready (s_tile_tready),
    .vin_data      (vin_data),
    .vin_valid     (vin_valid),
    .vin_ready     (vin_ready),
    .vout_data     (vout_data),
    .vout_valid    (vout_valid),
    .vout_ready    (vout_ready),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift clock, 40 ns
  initial begin
    clk = 1'b0;
    forever #20 clk = ~clk;
  end

  // The panel clock runs on; in scan mode the clock mux must keep it away from the panel flops
  initial begin
    pclk = 1'b0;
    #7.1;
    forever #6.734 pclk = ~pclk;
  end

  // Pattern bit of a chain at a step: a one, alternating bits in the chain's own phase, then pseudo-random bits
  // from the chain's own generator
  logic [31:0] generator [CHAINS];

  function automatic logic pattern_bit(int chain, int step);
    if (step == 0) begin
      return 1'b1;
    end
    if (step <= ALTERNATING) begin
      return 1'((step + chain) % 2);
    end
    generator[chain] = generator[chain] ^ (generator[chain] << 13);
    generator[chain] = generator[chain] ^ (generator[chain] >> 17);
    generator[chain] = generator[chain] ^ (generator[chain] << 5);
    return generator[chain][0];
  endfunction

  int          reported [CHAINS];
  int          inferred [CHAINS];
  int          given;
  int          longest;
  int          pattern_steps;
  int          seed;
  logic [7:0]  applied [$];
  logic [7:0]  seen [$];
  logic [7:0]  vector;
  int          failures;

  initial begin
    int length;
    int compared;
    int mismatches;
    int first_mismatch;
    string label;

    // Inputs: shift mode, everything else still
    s_tile_tdata = '0;
    s_tile_tvalid = 1'b0;
    s_tile_tlast = 1'b0;
    vin_data = '0;
    vin_valid = 1'b0;
    vout_ready = 1'b0;
    pix_ready = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    rst_n = 1'b0;

    // Chain lengths from the report, +length<i>=N for all eight chains, or +longest=N without one
    given = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      reported[chain] = -1;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), reported[chain])) begin
        given++;
        longest = (reported[chain] > longest) ? reported[chain] : longest;
      end
    end
    if (given != 0 && given != CHAINS) begin
      $display("SCAN FAIL: %0d of %0d chain lengths given", given, CHAINS);
      $fatal(1);
    end
    if (given == 0) begin
      if (!$value$plusargs("longest=%d", longest)) begin
        $display("SCAN FAIL: neither chain lengths nor the longest chain given");
        $fatal(1);
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      generator[chain] = 32'h9e3779b9 * (seed + chain + 1);
    end
    pattern_steps = longest + ALTERNATING + EXTRA;
    $display("shift: %0d chains, longest %0d, pattern of %0d bits, seed %0d", CHAINS, longest, pattern_steps, seed);

    // Reset, then fill the chains with zeros
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (longest + 8) @(negedge clk);

    // Shift: sample scan_out before each step's input, so seen[s] holds what was applied at step s - length
    for (int step = 0; step < pattern_steps + longest + 8; step++) begin
      @(negedge clk);
      seen.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        vector[chain] = (step < pattern_steps) ? pattern_bit(chain, step) : 1'b0;
      end
      applied.push_back(vector);
      scan_in = vector;
    end

    // Each chain: its length from the first pattern edge, and the whole pattern at the reported length
    failures = 0;
    $display("chain  reported  inferred  compared  mismatches  first  verdict");
    for (int chain = 0; chain < CHAINS; chain++) begin
      inferred[chain] = -1;
      for (int step = 0; step < seen.size(); step++) begin
        if (seen[step][chain] == 1'b1) begin
          inferred[chain] = step;
          break;
        end
      end
      length = (given == CHAINS) ? reported[chain] : inferred[chain];
      compared = 0;
      mismatches = 0;
      first_mismatch = -1;
      if (length > 0) begin
        for (int step = 0; step < length + pattern_steps; step++) begin
          if (step >= seen.size()) begin
            mismatches++;
          end else if (seen[step][chain] !== ((step < length) ? 1'b0 : applied[step - length][chain])) begin
            mismatches++;
          end else begin
            compared++;
            continue;
          end
          if (first_mismatch < 0) begin
            first_mismatch = step;
          end
        end
      end
      label = "pass";
      if (length <= 0 || mismatches != 0 || (given == CHAINS && inferred[chain] != reported[chain])) begin
        label = "FAIL";
        failures++;
      end
      $display("%5d  %8d  %8d  %8d  %10d  %5d  %s", chain, reported[chain], inferred[chain], compared, mismatches,
               first_mismatch, label);
    end

    if (given != CHAINS) begin
      $display("no chain report: lengths inferred only");
    end
    if (failures == 0 && given == CHAINS) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL: %0d chains failed", failures);
      $fatal(1);
    end
  end

endmodule
