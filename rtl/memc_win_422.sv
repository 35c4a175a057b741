// 4:2:2 window of the interpolator: a ring of 12 columns, each 21 rows of two words, over two banks.
// Beats of a column enter a two-beat write buffer, and every write cycle that the interpolator grants
// writes one row of the oldest beat, its left and right words in opposite banks. A read fetches two
// neighbouring words of one row, one from each bank, and returns them in order two cycles later.
module memc_win_422 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Beats from the unpacker
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic         beat_ready,
  // Write cycles
  output logic         write_ready,
  input  logic         write_grant,
  output logic         column_written,
  // Reads
  input  logic         read_enable,
  input  logic [4:0]   read_row,
  input  logic [4:0]   read_word,
  output logic [63:0]  read_first,
  output logic [63:0]  read_second,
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

  localparam logic [3:0] LastBeat = 4'd11;
  localparam logic [3:0] LastRowBeat = 4'd10;
  localparam logic [3:0] LastSlot = 4'd11;
  localparam logic [7:0] RowStep = 8'd12;

  logic [255:0] entry0;
  logic [255:0] entry1;
  logic [1:0]   entry_full;
  logic         fill_select;
  logic         drain_select;
  logic [3:0]   input_beat;
  logic [3:0]   output_beat;
  logic         output_half;
  logic [3:0]   slot;
  logic [7:0]   write_address;
  logic         padding_beat;
  logic         accept;
  logic         store;
  logic         entry0_clk;
  logic         entry1_clk;
  logic         last_row;
  logic [3:0]   next_slot;
  logic [255:0] head;
  logic [7:0]   row_base;
  logic [3:0]   second_slot;
  logic [7:0]   first_address;
  logic [7:0]   second_address;
  logic         first_bank;
  logic [1:0]   first_bank_delay;

  // Input side
  assign padding_beat = input_beat == LastBeat;
  assign beat_ready = padding_beat | ~entry_full[fill_select];
  assign accept = beat_valid & beat_ready;
  assign store = accept & ~padding_beat;

  // Entry clock gates
  kit_icg u_gate_entry0 (
    .clk     (clk),
    .en      (store & ~fill_select),
    .test_en (scan_en),
    .gclk    (entry0_clk)
  );

  kit_icg u_gate_entry1 (
    .clk     (clk),
    .en      (store & fill_select),
    .test_en (scan_en),
    .gclk    (entry1_clk)
  );

  // Buffer entries
  always_ff @(posedge entry0_clk) begin
    entry0 <= beat_data;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= beat_data;
  end

  // Output side; entries fill in order, so the oldest one is full whenever any is
  assign write_ready = |entry_full;
  assign last_row = output_beat == LastRowBeat;
  assign column_written = write_grant & last_row;
  assign next_slot = (slot == LastSlot) ? 4'd0 : slot + 4'd1;
  assign head = drain_select ? entry1 : entry0;

  // Buffer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_full <= 2'b00;
      fill_select <= 1'b0;
      drain_select <= 1'b0;
      input_beat <= 4'd0;
      output_beat <= 4'd0;
      output_half <= 1'b0;
    end else begin
      if (accept) begin
        input_beat <= padding_beat ? 4'd0 : input_beat + 4'd1;
      end
      if (store) begin
        entry_full[fill_select] <= 1'b1;
        fill_select <= ~fill_select;
      end
      if (write_grant) begin
        if (!output_half && !last_row) begin
          output_half <= 1'b1;
        end else begin
          output_half <= 1'b0;
          entry_full[drain_select] <= 1'b0;
          drain_select <= ~drain_select;
          output_beat <= last_row ? 4'd0 : output_beat + 4'd1;
        end
      end
    end
  end

  // Write address, 12 row + slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 4'd0;
      write_address <= 8'd0;
    end else if (write_grant) begin
      if (last_row) begin
        slot <= next_slot;
        write_address <= {4'd0, next_slot};
      end else begin
        write_address <= write_address + RowStep;
      end
    end
  end

  // Read addresses, 12 row + word column div 2
  assign row_base = {read_row, 3'b000} + {1'b0, read_row, 2'b00};
  assign second_slot = ~read_word[0] ? read_word[4:1] : (read_word[4:1] == LastSlot) ? 4'd0 : read_word[4:1] + 4'd1;
  assign first_address = row_base + {4'd0, read_word[4:1]};
  assign second_address = row_base + {4'd0, second_slot};
  assign first_bank = read_word[0] ^ read_row[0];

  // Bank ports; a written row has its left word in bank (row mod 2)
  assign bank0_ce = write_grant | read_enable;
  assign bank1_ce = write_grant | read_enable;
  assign bank0_we = write_grant;
  assign bank1_we = write_grant;
  assign bank0_addr = write_grant ? write_address : first_bank ? second_address : first_address;
  assign bank1_addr = write_grant ? write_address : first_bank ? first_address : second_address;
  assign bank0_wdata = output_half ? head[255:192] : head[63:0];
  assign bank1_wdata = output_half ? head[191:128] : head[127:64];

  // Bank of the first word, until its data is there
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_bank_delay <= 2'b00;
    end else begin
      first_bank_delay <= {first_bank_delay[0], first_bank};
    end
  end

  // Read data in word order
  assign read_first = first_bank_delay[1] ? bank1_rdata : bank0_rdata;
  assign read_second = first_bank_delay[1] ? bank0_rdata : bank1_rdata;

  // Write cycles only with a row to write, never with a read
  assert property (@(posedge clk) !write_grant || write_ready);
  assert property (@(posedge clk) !(write_grant && read_enable));

endmodule
