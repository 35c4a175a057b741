// Vector store. The 512x64 memory holds three block rows, row R of the estimators at 160 (R mod 3): while
// the estimators work on row R, that slot holds the previous field's next row, which each block reads for
// its temporal candidates and then overwrites with its own word; slot R - 1 holds the row above (upper
// candidates), and vin_ fills slot R + 1 with the previous field's row after next. Each block reads its
// three words in its first three cycles and writes the word of the block before after them; vin_ words
// take the other cycles. Every new word also leaves on vout_ and on the queue to the interpolator side.
module memc_vstore (
  input  logic        clk,
  input  logic        rst_n,
  // Previous field; its SAD fields are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] vin_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        vin_valid,
  output logic        vin_ready,
  // Vector field of the current frame
  output logic [63:0] vout_data,
  output logic        vout_valid,
  input  logic        vout_ready,
  // Queue to the interpolator side
  output logic        vq_valid,
  output logic [63:0] vq_data,
  input  logic        vq_ready,
  // Memory
  output logic        vs_ce,
  output logic        vs_we,
  output logic [8:0]  vs_addr,
  output logic [63:0] vs_wdata,
  // Only the vectors of a stored word are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] vs_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  // Configuration
  input  logic        stream_pending,
  input  logic [7:0]  stream_width,
  // Heights above 90 are clamped away, so the top bit is always clear
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  stream_height,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        stream_first,
  input  logic        est_first,
  input  logic        est_take,
  // Sequencer
  input  logic        block_begin,
  input  logic        block_done,
  input  logic [7:0]  next_column,
  input  logic [6:0]  next_row,
  input  logic        next_first_column,
  input  logic        next_first_row,
  input  logic        next_last_column,
  input  logic        next_last_row,
  output logic        store_ready,
  // Estimator results
  input  logic [11:0] backward_vector,
  input  logic [13:0] backward_sad,
  input  logic [11:0] forward_vector,
  input  logic [13:0] forward_sad,
  // Neighbour vectors, {dy[4:0], dx[6:0]}
  output logic [11:0] backward_upper,
  output logic [11:0] backward_temporal1,
  output logic [11:0] backward_temporal2,
  output logic [11:0] forward_upper,
  output logic [11:0] forward_temporal1,
  output logic [11:0] forward_temporal2
);

  // Estimator accesses
  logic [1:0]  slot_q;
  logic [1:0]  begin_slot;
  logic [8:0]  upper_address_q;
  logic [8:0]  block_address_q;
  logic [8:0]  word_address_q;
  logic        upper_exists_q;
  logic        temporal_exists_q;
  logic        temporal2_exists_q;
  logic [4:0]  access_q;
  logic        read_upper;
  logic        read_temporal1;
  logic        read_temporal2;
  logic        estimator_read;
  logic        word_pending_q;
  logic        word_write;
  logic [23:0] upper_q;
  logic [23:0] temporal1_q;
  logic [23:0] temporal2_q;
  logic        last_row_q;

  // Previous field input
  logic [23:0] vin_vectors_q;
  logic        vin_valid_q;
  logic        vin_taken_q;
  logic        vin_ready_q;
  logic        arrived;
  logic        discard;
  logic        busy_q;
  logic        wait_take_q;
  logic        claim;
  logic [7:0]  width_less_q;
  logic [6:0]  height_q;
  logic [6:0]  limit_q;
  logic [6:0]  port_row_q;
  logic [7:0]  port_remaining_q;
  logic [1:0]  ahead;
  logic        row_crossed;
  logic [6:0]  row_at;
  logic        allowed;
  logic [23:0] fifo_q [2];
  logic        fifo_in_q;
  logic        fifo_out_q;
  logic [1:0]  fifo_count_q;
  logic [1:0]  fifo_count_next;
  logic        port_free;
  logic        fifo_pop;
  logic        bypass;
  logic        push;
  logic        vin_write;
  logic [23:0] vin_word;
  logic [6:0]  mem_row_q;
  logic [7:0]  mem_column_q;
  logic [1:0]  mem_slot_q;
  logic [8:0]  mem_address_q;

  // Start conditions
  logic [6:0]  row_target;
  logic [8:0]  need_column;
  logic        words_there;
  logic        temporal_ready;
  logic [1:0]  reserved_q;
  logic        store_ready_q;

  // Output words
  logic [51:0] word;
  logic        out_valid_q;
  logic [51:0] out_data_q;
  logic        spare_valid_q;
  logic [51:0] spare_data_q;
  logic        out_load;
  logic [51:0] queue_q [4];
  logic [1:0]  queue_in_q;
  logic [1:0]  queue_out_q;
  logic [2:0]  queue_count_q;
  logic        queue_pop;

  function automatic logic [8:0] slot_base(input logic [1:0] slot);
    case (slot)
      2'd0: return 9'd0;
      2'd1: return 9'd160;
      default: return 9'd320;
    endcase
  endfunction

  function automatic logic [1:0] slot_after(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [1:0] slot_before(input logic [1:0] slot);
    return (slot == 2'd0) ? 2'd2 : slot - 2'd1;
  endfunction

  // Row slots: a block in column 0 begins a new row
  assign begin_slot = next_first_column ? slot_after(slot_q) : slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= 2'd2;
      last_row_q <= 1'b1;
      upper_exists_q <= 1'b0;
      temporal_exists_q <= 1'b0;
      temporal2_exists_q <= 1'b0;
      access_q <= 5'd0;
    end else begin
      access_q <= {access_q[3:0], block_begin};
      if (block_begin) begin
        slot_q <= begin_slot;
        last_row_q <= next_last_row;
        upper_exists_q <= ~next_first_row;
        temporal_exists_q <= ~est_first & ~next_last_row;
        temporal2_exists_q <= ~est_first & ~next_last_row & ~next_last_column;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_begin) begin
      upper_address_q <= slot_base(slot_before(begin_slot)) + {1'b0, next_column};
      block_address_q <= slot_base(begin_slot) + {1'b0, next_column};
    end
    if (access_q[3]) begin
      word_address_q <= block_address_q;
    end
  end

  // Block reads in the block's cycles 0 to 2
  assign read_upper = access_q[0] & upper_exists_q;
  assign read_temporal1 = access_q[1] & temporal_exists_q;
  assign read_temporal2 = access_q[2] & temporal2_exists_q;
  assign estimator_read = read_upper | read_temporal1 | read_temporal2;

  // A neighbour that does not exist gives the zero vector
  always_ff @(posedge clk) begin
    if (access_q[2]) begin
      upper_q <= upper_exists_q ? vs_rdata[23:0] : 24'd0;
    end
    if (access_q[3]) begin
      temporal1_q <= temporal_exists_q ? vs_rdata[23:0] : 24'd0;
    end
    if (access_q[4]) begin
      temporal2_q <= temporal2_exists_q ? vs_rdata[23:0] : 24'd0;
    end
  end

  assign backward_upper = upper_q[11:0];
  assign forward_upper = upper_q[23:12];
  assign backward_temporal1 = temporal1_q[11:0];
  assign forward_temporal1 = temporal1_q[23:12];
  assign backward_temporal2 = temporal2_q[11:0];
  assign forward_temporal2 = temporal2_q[23:12];

  // Word of a finished block, written after the next block's reads
  assign word_write = word_pending_q & ~estimator_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pending_q <= 1'b0;
    end else if (block_done) begin
      word_pending_q <= 1'b1;
    end else if (word_write) begin
      word_pending_q <= 1'b0;
    end
  end

  // vin_ pin flops
  always_ff @(posedge clk) begin
    vin_vectors_q <= {vin_data[37:26], vin_data[11:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vin_valid_q <= 1'b0;
      vin_taken_q <= 1'b0;
    end else begin
      vin_valid_q <= vin_valid;
      vin_taken_q <= vin_ready_q;
    end
  end

  assign arrived = vin_valid_q & vin_taken_q;
  assign discard = port_row_q == 7'd0;

  // A field is taken up once the unpacker has taken the next frame's set, with first clear, and the estimators
  // are in their frame's last row; it is not taken up again before the estimators take that set
  assign claim = ~busy_q & ~wait_take_q & stream_pending & ~stream_first & last_row_q
                 & (fifo_count_q == 2'd0) & ~arrived;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      wait_take_q <= 1'b0;
      limit_q <= 7'd0;
      port_row_q <= 7'd0;
      port_remaining_q <= 8'd0;
    end else begin
      if (claim) begin
        wait_take_q <= ~est_take;
      end else if (est_take) begin
        wait_take_q <= 1'b0;
      end
      if (claim) begin
        limit_q <= 7'd1;
      end else if (block_begin && busy_q && !wait_take_q) begin
        limit_q <= next_row + 7'd2;
      end
      if (claim) begin
        busy_q <= 1'b1;
        port_row_q <= 7'd0;
        port_remaining_q <= stream_width - 8'd1;
      end else if (arrived) begin
        if (port_remaining_q == 8'd0) begin
          port_row_q <= port_row_q + 7'd1;
          port_remaining_q <= width_less_q;
          if (port_row_q == height_q - 7'd1) begin
            busy_q <= 1'b0;
          end
        end else begin
          port_remaining_q <= port_remaining_q - 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      width_less_q <= stream_width - 8'd1;
      height_q <= stream_height[6:0];
    end
  end

  // Memory port: estimator reads, then the block word, then vin_ words in order
  assign port_free = ~estimator_read & ~word_write;
  assign fifo_pop = port_free & (fifo_count_q != 2'd0);
  assign bypass = port_free & (fifo_count_q == 2'd0) & arrived & ~discard;
  assign push = arrived & ~discard & ~bypass;
  assign vin_write = fifo_pop | bypass;
  assign vin_word = fifo_pop ? fifo_q[fifo_out_q] : vin_vectors_q;
  assign fifo_count_next = fifo_count_q + {1'b0, push} - {1'b0, fifo_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_in_q <= 1'b0;
      fifo_out_q <= 1'b0;
      fifo_count_q <= 2'd0;
    end else begin
      fifo_count_q <= fifo_count_next;
      if (push) begin
        fifo_in_q <= ~fifo_in_q;
      end
      if (fifo_pop) begin
        fifo_out_q <= ~fifo_out_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_q[fifo_in_q] <= vin_vectors_q;
    end
  end

  // vin_ready: the word after those that may still arrive must lie in an accepted row and find room
  assign ahead = {1'b0, arrived} + {1'b0, vin_ready_q};
  assign row_crossed = port_remaining_q < {6'd0, ahead};
  assign row_at = port_row_q + {6'd0, row_crossed};
  assign allowed = busy_q & (row_at <= limit_q) & (row_at < height_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vin_ready_q <= 1'b0;
    end else begin
      vin_ready_q <= allowed & (({1'b0, fifo_count_next} + {2'd0, vin_ready_q}) <= 3'd1);
    end
  end

  assign vin_ready = vin_ready_q;

  // Memory position of the next vin_ word; row 0 of a field is never stored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_row_q <= 7'd0;
      mem_column_q <= 8'd0;
      mem_slot_q <= 2'd0;
      mem_address_q <= 9'd0;
    end else if (claim) begin
      mem_row_q <= 7'd1;
      mem_column_q <= 8'd0;
      mem_slot_q <= slot_after(slot_q);
      mem_address_q <= slot_base(slot_after(slot_q));
    end else if (vin_write) begin
      if (mem_column_q == width_less_q) begin
        mem_row_q <= mem_row_q + 7'd1;
        mem_column_q <= 8'd0;
        mem_slot_q <= slot_after(mem_slot_q);
        mem_address_q <= slot_base(slot_after(mem_slot_q));
      end else begin
        mem_column_q <= mem_column_q + 8'd1;
        mem_address_q <= mem_address_q + 9'd1;
      end
    end
  end

  // Memory port
  always_comb begin
    vs_ce = estimator_read | word_write | vin_write;
    vs_we = word_write | vin_write;
    if (read_upper) begin
      vs_addr = upper_address_q;
    end else if (read_temporal1) begin
      vs_addr = block_address_q;
    end else if (read_temporal2) begin
      vs_addr = block_address_q + 9'd1;
    end else if (word_write) begin
      vs_addr = word_address_q;
    end else begin
      vs_addr = mem_address_q;
    end
    if (word_write) begin
      vs_wdata = {40'd0, forward_vector, backward_vector};
    end else begin
      vs_wdata = {40'd0, vin_word};
    end
  end

  // Temporal words of the next block: previous-field row r + 1, words e and e + 1
  assign row_target = next_row + 7'd1;
  assign need_column = {1'b0, next_column} + (next_last_column ? 9'd1 : 9'd2);
  assign words_there = (mem_row_q > row_target)
                       | ((mem_row_q == row_target) & ({1'b0, mem_column_q} >= need_column));
  assign temporal_ready = est_first | next_last_row | words_there;

  // Words of started blocks not yet written to the outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_q <= 2'd0;
    end else if (block_begin && !block_done) begin
      reserved_q <= reserved_q + 2'd1;
    end else if (!block_begin && block_done) begin
      reserved_q <= reserved_q - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_ready_q <= 1'b0;
    end else begin
      store_ready_q <= temporal_ready
                       & (({2'd0, out_valid_q} + {2'd0, spare_valid_q} + {1'b0, reserved_q}) < 3'd2)
                       & (({1'b0, queue_count_q} + {2'd0, reserved_q}) < 4'd4);
    end
  end

  assign store_ready = store_ready_q;

  // vout_: output register and one spare; vout_ready only enables the output register
  assign word = {forward_sad, forward_vector, backward_sad, backward_vector};
  assign out_load = ~out_valid_q | vout_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= spare_valid_q | block_done;
      spare_valid_q <= spare_valid_q & block_done;
    end else begin
      spare_valid_q <= spare_valid_q | block_done;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data_q <= spare_valid_q ? spare_data_q : word;
    end
    if (block_done && (spare_valid_q || !out_load)) begin
      spare_data_q <= word;
    end
  end

  assign vout_valid = out_valid_q;
  assign vout_data = {12'd0, out_data_q};

  // Vector queue
  assign queue_pop = vq_valid & vq_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_in_q <= 2'd0;
      queue_out_q <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      queue_count_q <= queue_count_q + {2'd0, block_done} - {2'd0, queue_pop};
      if (block_done) begin
        queue_in_q <= queue_in_q + 2'd1;
      end
      if (queue_pop) begin
        queue_out_q <= queue_out_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_done) begin
      queue_q[queue_in_q] <= word;
    end
  end

  assign vq_valid = queue_count_q != 3'd0;
  assign vq_data = {12'd0, queue_q[queue_out_q]};

  // Buffers never overflow, and a finished block's word is written before the next block replaces its address
  assert property (@(posedge clk) !(push && (fifo_count_q == 2'd2) && !fifo_pop));
  assert property (@(posedge clk) !(block_done && spare_valid_q && !out_load));
  assert property (@(posedge clk) !(block_done && (queue_count_q == 3'd4)));
  assert property (@(posedge clk) !(access_q[3] && word_pending_q && !word_write));

endmodule
