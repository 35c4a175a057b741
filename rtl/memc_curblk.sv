// Current 8x8 luma block, double buffered: one buffer holds the running block while the other fills from the
// block beats (four rows a beat). The sequencer takes the filled buffer when a block begins, and the block's
// rows leave one a cycle, registered, in step with the window rows at the absolute-difference stage.
module memc_curblk (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Block beats
  input  logic         block_valid,
  input  logic [255:0] block_data,
  output logic         block_ready,
  // Sequencer
  input  logic         cur_take,
  output logic         cur_next_full,
  input  logic         cur_read,
  input  logic [2:0]   cur_read_row,
  // Row to both estimators
  output logic [63:0]  cur_row_data
);

  logic [255:0] quarter0_q;
  logic [255:0] quarter1_q;
  logic [255:0] quarter2_q;
  logic [255:0] quarter3_q;
  logic [3:0]   quarter_clk;
  logic [3:0]   quarter_load;
  logic [1:0]   full_q;
  logic [1:0]   full_next;
  logic         fill_q;
  logic         fill_next;
  logic         half_q;
  logic         use_q;
  logic         ready_q;
  logic         accept;
  logic         filled;
  logic [255:0] read_quarter;
  logic [63:0]  row_data_q;

  // Buffer state
  assign accept = block_valid & ready_q;
  assign filled = accept & half_q;
  assign fill_next = fill_q ^ filled;

  always_comb begin
    full_next = full_q;
    if (cur_take) begin
      full_next[use_q] = 1'b0;
    end
    if (filled) begin
      full_next[fill_q] = 1'b1;
    end
  end

  // After reset the buffer in use (1) counts as full, the state between two blocks, so that block 1 is held at
  // the block port (block_ready low) until the first take, however late that take comes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q <= 2'b10;
      fill_q <= 1'b0;
      half_q <= 1'b0;
      use_q <= 1'b1;
      ready_q <= 1'b0;
    end else begin
      full_q <= full_next;
      fill_q <= fill_next;
      if (accept) begin
        half_q <= ~half_q;
      end
      if (cur_take) begin
        use_q <= ~use_q;
      end
      ready_q <= ~full_next[fill_next];
    end
  end

  assign block_ready = ready_q;
  // The buffer after the running one, counted full in the cycle its second beat arrives
  assign cur_next_full = full_q[~use_q] | (filled & (fill_q != use_q));

  // Quarter clock gates: quarter {buffer, half} holds rows 4 half to 4 half + 3 of a buffer
  assign quarter_load[0] = accept & ~fill_q & ~half_q;
  assign quarter_load[1] = accept & ~fill_q & half_q;
  assign quarter_load[2] = accept & fill_q & ~half_q;
  assign quarter_load[3] = accept & fill_q & half_q;

  kit_icg u_gate_quarter0 (
    .clk     (clk),
    .en      (quarter_load[0]),
    .test_en (scan_en),
    .gclk    (quarter_clk[0])
  );

  kit_icg u_gate_quarter1 (
    .clk     (clk),
    .en      (quarter_load[1]),
    .test_en (scan_en),
    .gclk    (quarter_clk[1])
  );

  kit_icg u_gate_quarter2 (
    .clk     (clk),
    .en      (quarter_load[2]),
    .test_en (scan_en),
    .gclk    (quarter_clk[2])
  );

  kit_icg u_gate_quarter3 (
    .clk     (clk),
    .en      (quarter_load[3]),
    .test_en (scan_en),
    .gclk    (quarter_clk[3])
  );

  always_ff @(posedge quarter_clk[0]) begin
    quarter0_q <= block_data;
  end

  always_ff @(posedge quarter_clk[1]) begin
    quarter1_q <= block_data;
  end

  always_ff @(posedge quarter_clk[2]) begin
    quarter2_q <= block_data;
  end

  always_ff @(posedge quarter_clk[3]) begin
    quarter3_q <= block_data;
  end

  // Row of the running block
  always_comb begin
    case ({use_q, cur_read_row[2]})
      2'd0: read_quarter = quarter0_q;
      2'd1: read_quarter = quarter1_q;
      2'd2: read_quarter = quarter2_q;
      default: read_quarter = quarter3_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (cur_read) begin
      row_data_q <= read_quarter[64 * cur_read_row[1:0] +: 64];
    end
  end

  assign cur_row_data = row_data_q;

  // A block begins only on a filled buffer
  assert property (@(posedge clk) !(cur_take && !full_q[~use_q]));

endmodule
