// Luma window of one reference frame: a ring of 16 columns of 32 rows in two memory banks. A column's word of
// row `row` in ring slot `slot` lies at address {slot, row[4:1]} of bank (slot + row) mod 2, so one cycle
// either writes two rows of a column or reads one row of two neighbouring columns. Column beats wait in a
// two-beat buffer for the write cycles that the sequencer grants; a read is aligned to any byte offset from
// 0 to 8 and leaves the window two cycles after the memory read.
module memc_win_luma (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Column beats, four rows each
  input  logic         luma_valid,
  input  logic [255:0] luma_data,
  output logic         luma_ready,
  // Write cycles
  output logic         has_beat,
  input  logic         write,
  input  logic [3:0]   write_slot,
  input  logic [3:0]   write_pair,
  // Reads
  input  logic         read_valid,
  input  logic [3:0]   read_slot,
  input  logic [4:0]   read_row,
  input  logic [3:0]   read_offset,
  output logic [63:0]  read_data,
  // Bank 0
  output logic         bank0_ce,
  output logic         bank0_we,
  output logic [7:0]   bank0_addr,
  output logic [63:0]  bank0_wdata,
  input  logic [63:0]  bank0_rdata,
  // Bank 1
  output logic         bank1_ce,
  output logic         bank1_we,
  output logic [7:0]   bank1_addr,
  output logic [63:0]  bank1_wdata,
  input  logic [63:0]  bank1_rdata
);

  // Write buffer
  logic [255:0] entry0_q;
  logic [255:0] entry1_q;
  logic         in_pointer_q;
  logic         out_pointer_q;
  logic [1:0]   count_q;
  logic [1:0]   count_next;
  logic         ready_q;
  logic         has_beat_q;
  logic         push;
  logic         pop;
  logic         entry0_clk;
  logic         entry1_clk;
  logic [255:0] head;
  logic [63:0]  even_row;
  logic [63:0]  odd_row;

  // Reads
  logic         parity;
  logic [3:0]   slot_plus;
  logic [3:0]   bank0_slot;
  logic [3:0]   bank1_slot;
  logic [3:0]   shift0;
  logic [3:0]   shift1_q;
  logic [3:0]   shift2_q;
  logic [255:0] pair_twice;
  logic [63:0]  aligned;
  logic [63:0]  read_data_q;

  // Buffer occupancy
  assign push = luma_valid & ready_q;
  assign pop = write & write_pair[0];
  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      in_pointer_q <= 1'b0;
      out_pointer_q <= 1'b0;
      ready_q <= 1'b0;
      has_beat_q <= 1'b0;
    end else begin
      count_q <= count_next;
      if (push) begin
        in_pointer_q <= ~in_pointer_q;
      end
      if (pop) begin
        out_pointer_q <= ~out_pointer_q;
      end
      ready_q <= count_next != 2'd2;
      has_beat_q <= count_next != 2'd0;
    end
  end

  assign luma_ready = ready_q;
  assign has_beat = has_beat_q;

  // Entry clock gates
  kit_icg u_gate_entry0 (
    .clk     (clk),
    .en      (push & ~in_pointer_q),
    .test_en (scan_en),
    .gclk    (entry0_clk)
  );

  kit_icg u_gate_entry1 (
    .clk     (clk),
    .en      (push & in_pointer_q),
    .test_en (scan_en),
    .gclk    (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_q <= luma_data;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_q <= luma_data;
  end

  // Rows of the write cycle: the first or second two rows of the head beat
  assign head = out_pointer_q ? entry1_q : entry0_q;
  assign even_row = write_pair[0] ? head[191:128] : head[63:0];
  assign odd_row = write_pair[0] ? head[255:192] : head[127:64];

  // Bank addresses
  assign parity = read_slot[0] ^ read_row[0];
  assign slot_plus = read_slot + 4'd1;
  assign bank0_slot = parity ? slot_plus : read_slot;
  assign bank1_slot = parity ? read_slot : slot_plus;

  assign bank0_ce = read_valid | write;
  assign bank1_ce = read_valid | write;
  assign bank0_we = write;
  assign bank1_we = write;
  assign bank0_addr = write ? {write_slot, write_pair} : {bank0_slot, read_row[4:1]};
  assign bank1_addr = write ? {write_slot, write_pair} : {bank1_slot, read_row[4:1]};

  // An even row of an even slot goes to bank 0
  assign bank0_wdata = write_slot[0] ? odd_row : even_row;
  assign bank1_wdata = write_slot[0] ? even_row : odd_row;

  // Aligner: bytes offset to offset + 7 of the two columns, the left column in the bank of parity
  assign shift0 = {parity, 3'b000} + read_offset;

  always_ff @(posedge clk) begin
    shift1_q <= shift0;
    shift2_q <= shift1_q;
  end

  assign pair_twice = {bank1_rdata, bank0_rdata, bank1_rdata, bank0_rdata};
  assign aligned = 64'(pair_twice >> {shift2_q, 3'b000});

  always_ff @(posedge clk) begin
    read_data_q <= aligned;
  end

  assign read_data = read_data_q;

  // Reads and writes never share a cycle; a beat never arrives at a full buffer
  assert property (@(posedge clk) !(read_valid && write));
  assert property (@(posedge clk) !(pop && (count_q == 2'd0)));

endmodule
