`timescale 1ns / 1ps

// Four-state reset check of memc for Icarus Verilog: with the inputs at defined idle values, rst_n is held low
// over several edges of both clocks and released, and the block then runs for a number of clk cycles, idle or
// fed with the first tile beats of a case. Every control output must be 0 or 1 at every rising edge of its
// clock from the first edge after rst_n fell, and every vout_ word and pix_ beat that moves must be known.
module memc_xcheck_tb;

  localparam int TILE_DEPTH = 1 << 17;
  localparam int CLK_PERIOD_PS = 8333;
  localparam int PCLK_PERIOD_PS = 13468;
  localparam int RESET_CLK_EDGES = 8;
  localparam int RESET_PCLK_EDGES = 6;

  // ports
  logic clk;
  logic pclk;
  logic rst_n;
  logic [255:0] s_tile_tdata;
  logic s_tile_tvalid;
  logic s_tile_tlast;
  wire s_tile_tready;
  logic [63:0] vin_data;
  logic vin_valid;
  wire vin_ready;
  wire [63:0] vout_data;
  wire vout_valid;
  logic vout_ready;
  wire [31:0] pix_data;
  wire pix_valid;
  logic pix_ready;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  memc dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .s_tile_tdata(s_tile_tdata),
    .s_tile_tvalid(s_tile_tvalid),
    .s_tile_tlast(s_tile_tlast),
    .s_tile_tready(s_tile_tready),
    .vin_data(vin_data),
    .vin_valid(vin_valid),
    .vin_ready(vin_ready),
    .vout_data(vout_data),
    .vout_valid(vout_valid),
    .vout_ready(vout_ready),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string case_name;
  int feed_beats;
  int run_cycles;

  // case beats; the top bit marks an entry that the file did not fill
  logic [259:0] tile_memory [TILE_DEPTH];
  int tile_count;
  int tile_index;

  // state
  bit reset_acted;
  bit released;
  int clk_cycles;
  int pclk_cycles;
  int clk_samples;
  int pclk_samples;
  int failures;
  int tile_moves;
  int vout_moves;
  int pix_moves;
  bit seen_tready_high;
  bit seen_vout_valid_high;
  bit seen_pix_valid_high;

  task automatic report_unknown(string port, string value, string clock, int cycle);
    string place;
    failures = failures + 1;
    if (released) begin
      place = $sformatf("%s cycle %0d after the release", clock, cycle);
    end else begin
      place = $sformatf("a %s edge in reset", clock);
    end
    if (failures <= 20) begin
      $display("XCHECK FAIL: %s is %s at %s (time %0.3f ns)", port, value, place, $realtime);
    end
  endtask

  // clk domain outputs
  always @(posedge clk) begin
    if (reset_acted) begin
      clk_samples = clk_samples + 1;
      if ($isunknown(s_tile_tready)) report_unknown("s_tile_tready", $sformatf("%b", s_tile_tready), "clk", clk_cycles);
      if ($isunknown(vin_ready)) report_unknown("vin_ready", $sformatf("%b", vin_ready), "clk", clk_cycles);
      if ($isunknown(vout_valid)) report_unknown("vout_valid", $sformatf("%b", vout_valid), "clk", clk_cycles);
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out), "clk", clk_cycles);
      if (s_tile_tready === 1'b1) seen_tready_high = 1'b1;
      if (vout_valid === 1'b1) seen_vout_valid_high = 1'b1;
      if (s_tile_tvalid && s_tile_tready === 1'b1) begin
        tile_index = tile_index + 1;
        tile_moves = tile_moves + 1;
      end
      if (vout_valid === 1'b1 && vout_ready) begin
        vout_moves = vout_moves + 1;
        if ($isunknown(vout_data)) report_unknown("vout_data of a moving word", $sformatf("%h", vout_data), "clk", clk_cycles);
      end
    end
    if (released) clk_cycles = clk_cycles + 1;
  end

  // pclk domain outputs
  always @(posedge pclk) begin
    if (reset_acted) begin
      pclk_samples = pclk_samples + 1;
      if ($isunknown(pix_valid)) report_unknown("pix_valid", $sformatf("%b", pix_valid), "pclk", pclk_cycles);
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out), "pclk", pclk_cycles);
      if (pix_valid === 1'b1) seen_pix_valid_high = 1'b1;
      if (pix_valid === 1'b1 && pix_ready) begin
        pix_moves = pix_moves + 1;
        if ($isunknown(pix_data)) report_unknown("pix_data of a moving beat", $sformatf("%h", pix_data), "pclk", pclk_cycles);
      end
    end
    if (released) pclk_cycles = pclk_cycles + 1;
  end

  // tile source, a quarter period after the clk edge
  always @(posedge clk) begin
    #(CLK_PERIOD_PS / 4000.0);
    if (released && !s_tile_tvalid && tile_index < feed_beats) begin
      s_tile_tvalid = 1'b1;
      s_tile_tlast = tile_memory[tile_index][256];
      s_tile_tdata = tile_memory[tile_index][255:0];
    end else if (s_tile_tvalid && tile_index >= feed_beats) begin
      s_tile_tvalid = 1'b0;
      s_tile_tlast = 1'b0;
      s_tile_tdata = 256'd0;
    end else if (s_tile_tvalid) begin
      s_tile_tlast = tile_memory[tile_index][256];
      s_tile_tdata = tile_memory[tile_index][255:0];
    end
  end

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_PS / 2000.0);
      clk = ~clk;
    end
  end

  // pclk starts off the clk edges
  initial begin
    pclk = 1'b0;
    #1.1;
    forever begin
      #(PCLK_PERIOD_PS / 2000.0);
      pclk = ~pclk;
    end
  end

  initial begin
    // idle inputs
    rst_n = 1'b1;
    s_tile_tdata = 256'd0;
    s_tile_tvalid = 1'b0;
    s_tile_tlast = 1'b0;
    vin_data = 64'd0;
    vin_valid = 1'b0;
    vout_ready = 1'b1;
    pix_ready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
    reset_acted = 1'b0;
    released = 1'b0;
    clk_cycles = 0;
    pclk_cycles = 0;
    clk_samples = 0;
    pclk_samples = 0;
    failures = 0;
    tile_index = 0;
    tile_moves = 0;
    vout_moves = 0;
    pix_moves = 0;
    seen_tready_high = 1'b0;
    seen_vout_valid_high = 1'b0;
    seen_pix_valid_high = 1'b0;
    // options
    if (!$value$plusargs("case=%s", case_name)) case_name = "noise";
    if (!$value$plusargs("feed=%d", feed_beats)) feed_beats = 0;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 400;
    tile_count = 0;
    if (feed_beats > 0) begin
      for (int i = 0; i < TILE_DEPTH; i++) tile_memory[i] = {1'b1, 259'd0};
      $readmemh({"tests/cases/", case_name, "/tile.hex"}, tile_memory);
      while (tile_count < TILE_DEPTH && tile_memory[tile_count][259] == 1'b0) tile_count = tile_count + 1;
      if (tile_count == 0) begin
        $display("XCHECK FAIL: tests/cases/%s/tile.hex holds no beats", case_name);
        $finish;
      end
      if (feed_beats > tile_count) feed_beats = tile_count;
    end
    $display("memc_xcheck_tb: %0d clk cycles after reset, %0d tile beats of case %s", run_cycles, feed_beats,
             case_name);
    // power-up state, then reset over several edges of both clocks
    #1.3;
    rst_n = 1'b0;
    #0.01;
    reset_acted = 1'b1;
    repeat (RESET_CLK_EDGES) @(posedge clk);
    repeat (RESET_PCLK_EDGES) @(posedge pclk);
    // release between clk edges
    @(posedge clk);
    #(CLK_PERIOD_PS * 3 / 8000.0);
    rst_n = 1'b1;
    released = 1'b1;
    wait (clk_cycles >= run_cycles);
    @(posedge pclk);
    $display("memc_xcheck_tb: %0d clk and %0d pclk edges sampled; %0d tile beats, %0d vout words, %0d pix beats moved",
             clk_samples, pclk_samples, tile_moves, vout_moves, pix_moves);
    $display("memc_xcheck_tb: high at some edge: s_tile_tready %0b, vout_valid %0b, pix_valid %0b", seen_tready_high,
             seen_vout_valid_high, seen_pix_valid_high);
    if (failures > 0) begin
      $display("XCHECK FAIL: %0d unknown control output samples", failures);
    end else if (!seen_tready_high) begin
      $display("XCHECK FAIL: s_tile_tready never rose after reset");
    end else if (feed_beats > 0 && tile_moves == 0) begin
      $display("XCHECK FAIL: no tile beat moved");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
