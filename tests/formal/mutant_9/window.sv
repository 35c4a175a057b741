// Proof of mutant 9, window part. Two luma windows take the same beats, write cycles and read rows; their reads
// differ only as the candidate part (cand.sv) allows: in a read, the same byte position 8 x column + offset (modulo
// the 128 bytes of the ring) with offsets of at most 8, that is the same column and offset, or column c - 1 at
// offset 8 in one and c at offset 0 in the other; outside reads, any column and offset. The second window is a
// renamed copy (memc_win_luma__gate) of the unchanged module, so that the check can be run on a changed one.
// The candidate part also shows that no read falls in a write cycle.
//
// The memories are outside memc_win_luma, so they are modelled here, as one pair of banks that both windows
// read: kit_sram_256x64 holds in rdata the word of the latest read from two cycles after it (its header and its
// assertion), and both windows' banks see the same writes at the same times (asserted below), so two reads of the
// same address in the same cycle return the same word. A bank's read data is therefore free, and the second
// window's is the first one's whenever the latest reads of the two were of the same address.
//
// Must hold at every step: the same bank writes, the same buffer outputs, and three cycles after a read (when
// memc_sad takes it) the same read data.
module mutant9_window_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         luma_valid,
  input  logic [255:0] luma_data,
  input  logic         write,
  input  logic [3:0]   write_slot,
  input  logic [3:0]   write_pair,
  input  logic         read_request,
  input  logic [4:0]   read_row,
  input  logic [3:0]   slot_a,
  input  logic [3:0]   offset_request,
  input  logic         shifted,
  input  logic [3:0]   slot_other,
  input  logic [3:0]   offset_other,
  input  logic [63:0]  bank0_rdata,
  input  logic [63:0]  bank1_rdata,
  input  logic [63:0]  bank0_rdata_other,
  input  logic [63:0]  bank1_rdata_other
);

  logic         bank_writes_equal;
  logic         buffer_equal;
  logic         read_data_equal;
  logic         read_valid;
  logic [3:0]   offset_a;
  logic [3:0]   slot_b;
  logic [3:0]   offset_b;
  logic         luma_ready_a;
  logic         luma_ready_b;
  logic         has_beat_a;
  logic         has_beat_b;
  logic [63:0]  read_data_a;
  logic [63:0]  read_data_b;
  logic         bank0_ce_a;
  logic         bank0_we_a;
  logic [7:0]   bank0_addr_a;
  logic [63:0]  bank0_wdata_a;
  logic         bank1_ce_a;
  logic         bank1_we_a;
  logic [7:0]   bank1_addr_a;
  logic [63:0]  bank1_wdata_a;
  logic         bank0_ce_b;
  logic         bank0_we_b;
  logic [7:0]   bank0_addr_b;
  logic [63:0]  bank0_wdata_b;
  logic         bank1_ce_b;
  logic         bank1_we_b;
  logic [7:0]   bank1_addr_b;
  logic [63:0]  bank1_wdata_b;
  logic [63:0]  bank0_rdata_b;
  logic [63:0]  bank1_rdata_b;
  logic [2:0]   read_valid_q;

  // Bank model: the address of the latest read of each bank in each window, as rdata shows it
  logic         bank0_read_a_q;
  logic         bank1_read_a_q;
  logic         bank0_read_b_q;
  logic         bank1_read_b_q;
  logic [7:0]   bank0_addr_a_q;
  logic [7:0]   bank1_addr_a_q;
  logic [7:0]   bank0_addr_b_q;
  logic [7:0]   bank1_addr_b_q;
  logic [7:0]   bank0_latest_a_q;
  logic [7:0]   bank1_latest_a_q;
  logic [7:0]   bank0_latest_b_q;
  logic [7:0]   bank1_latest_b_q;

  // Reads never in a write cycle (candidate part)
  assign read_valid = read_request & ~write;

  // In a read, offsets of at most 8 and the same byte position; otherwise free
  assign offset_a = (read_valid && (offset_request > 4'd8)) ? 4'd8 : offset_request;

  always_comb begin
    if (!read_valid) begin
      slot_b = slot_other;
      offset_b = offset_other;
    end else if (shifted && (offset_a == 4'd0)) begin
      slot_b = slot_a - 4'd1;
      offset_b = 4'd8;
    end else if (shifted && (offset_a == 4'd8)) begin
      slot_b = slot_a + 4'd1;
      offset_b = 4'd0;
    end else begin
      slot_b = slot_a;
      offset_b = offset_a;
    end
  end

  memc_win_luma u_a (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .luma_valid  (luma_valid),
    .luma_data   (luma_data),
    .luma_ready  (luma_ready_a),
    .has_beat    (has_beat_a),
    .write       (write),
    .write_slot  (write_slot),
    .write_pair  (write_pair),
    .read_valid  (read_valid),
    .read_slot   (slot_a),
    .read_row    (read_row),
    .read_offset (offset_a),
    .read_data   (read_data_a),
    .bank0_ce    (bank0_ce_a),
    .bank0_we    (bank0_we_a),
    .bank0_addr  (bank0_addr_a),
    .bank0_wdata (bank0_wdata_a),
    .bank0_rdata (bank0_rdata),
    .bank1_ce    (bank1_ce_a),
    .bank1_we    (bank1_we_a),
    .bank1_addr  (bank1_addr_a),
    .bank1_wdata (bank1_wdata_a),
    .bank1_rdata (bank1_rdata)
  );

  memc_win_luma__gate u_b (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .luma_valid  (luma_valid),
    .luma_data   (luma_data),
    .luma_ready  (luma_ready_b),
    .has_beat    (has_beat_b),
    .write       (write),
    .write_slot  (write_slot),
    .write_pair  (write_pair),
    .read_valid  (read_valid),
    .read_slot   (slot_b),
    .read_row    (read_row),
    .read_offset (offset_b),
    .read_data   (read_data_b),
    .bank0_ce    (bank0_ce_b),
    .bank0_we    (bank0_we_b),
    .bank0_addr  (bank0_addr_b),
    .bank0_wdata (bank0_wdata_b),
    .bank0_rdata (bank0_rdata_b),
    .bank1_ce    (bank1_ce_b),
    .bank1_we    (bank1_we_b),
    .bank1_addr  (bank1_addr_b),
    .bank1_wdata (bank1_wdata_b),
    .bank1_rdata (bank1_rdata_b)
  );

  // A read in cycle t is in the macro output in t + 1 and in rdata from t + 2
  always_ff @(posedge clk) begin
    bank0_read_a_q <= bank0_ce_a & ~bank0_we_a;
    bank1_read_a_q <= bank1_ce_a & ~bank1_we_a;
    bank0_read_b_q <= bank0_ce_b & ~bank0_we_b;
    bank1_read_b_q <= bank1_ce_b & ~bank1_we_b;
    bank0_addr_a_q <= bank0_addr_a;
    bank1_addr_a_q <= bank1_addr_a;
    bank0_addr_b_q <= bank0_addr_b;
    bank1_addr_b_q <= bank1_addr_b;
    if (bank0_read_a_q) begin
      bank0_latest_a_q <= bank0_addr_a_q;
    end
    if (bank1_read_a_q) begin
      bank1_latest_a_q <= bank1_addr_a_q;
    end
    if (bank0_read_b_q) begin
      bank0_latest_b_q <= bank0_addr_b_q;
    end
    if (bank1_read_b_q) begin
      bank1_latest_b_q <= bank1_addr_b_q;
    end
  end

  assign bank0_rdata_b = (bank0_latest_b_q == bank0_latest_a_q) ? bank0_rdata : bank0_rdata_other;
  assign bank1_rdata_b = (bank1_latest_b_q == bank1_latest_a_q) ? bank1_rdata : bank1_rdata_other;

  always_ff @(posedge clk) begin
    read_valid_q <= {read_valid_q[1:0], read_valid};
  end

  // One step of the formal model is one clk cycle, in which the clock-gate latches are open
  always_comb begin
    clock_low: assume (!clk);
  end

  // MEMC interface and function, Ports: scan_en is 0 in functional operation
  always_comb begin
    no_scan_shift: assume (!scan_en);
  end

  assign bank_writes_equal = {bank0_ce_a, bank0_we_a, bank1_ce_a, bank1_we_a}
                             == {bank0_ce_b, bank0_we_b, bank1_ce_b, bank1_we_b}
                             && (!bank0_we_a || ({bank0_addr_a, bank0_wdata_a} == {bank0_addr_b, bank0_wdata_b}))
                             && (!bank1_we_a || ({bank1_addr_a, bank1_wdata_a} == {bank1_addr_b, bank1_wdata_b}));
  assign buffer_equal = {luma_ready_a, has_beat_a} == {luma_ready_b, has_beat_b};
  assign read_data_equal = !read_valid_q[2] || (read_data_a == read_data_b);

  // One property, so that the prover works on a single output
  always_comb begin
    equal: assert (bank_writes_equal && buffer_equal && read_data_equal);
  end

endmodule
