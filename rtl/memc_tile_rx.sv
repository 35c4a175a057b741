// Tile port. The stream pins go straight into flops that load every cycle, so nothing but a wire lies
// between a pin and its flop; a beat counts as received when tready was high at the edge that caught it.
// Behind them a three-entry buffer absorbs the beats still in flight when tready falls, and its head
// register drives the unpacker, so the 256-bit fan-out to the windows starts from a flop.
module memc_tile_rx (
  input  logic         clk,
  input  logic         rst_n,
  // Tile stream
  input  logic [255:0] s_tile_tdata,
  input  logic         s_tile_tvalid,
  input  logic         s_tile_tlast,
  output logic         s_tile_tready,
  // Beats to the unpacker
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_last,
  input  logic         beat_ready
);

  logic         pin_valid_q;
  logic [255:0] pin_data_q;
  logic         pin_last_q;
  logic         ready_q;
  logic         pin_ready_q;
  logic         arrive;
  logic         head_valid_q;
  logic [255:0] head_data_q;
  logic         head_last_q;
  logic         skid0_valid_q;
  logic [255:0] skid0_data_q;
  logic         skid0_last_q;
  logic         skid1_valid_q;
  logic [255:0] skid1_data_q;
  logic         skid1_last_q;
  logic         pop;
  logic         head_load;
  logic         take_skid;
  logic         push;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic         ready_next;

  // Pin flops
  always_ff @(posedge clk) begin
    pin_data_q <= s_tile_tdata;
    pin_last_q <= s_tile_tlast;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
      pin_ready_q <= 1'b0;
    end else begin
      pin_valid_q <= s_tile_tvalid;
      pin_ready_q <= ready_q;
    end
  end

  assign arrive = pin_valid_q & pin_ready_q;

  // Buffer occupancy: head and two skid entries
  assign pop = head_valid_q & beat_ready;
  assign head_load = !head_valid_q || pop;
  assign take_skid = head_load & skid0_valid_q;
  assign push = arrive & !(head_load & !skid0_valid_q);
  assign count = {2'b00, head_valid_q} + {2'b00, skid0_valid_q} + {2'b00, skid1_valid_q};
  assign count_next = count + {2'b00, arrive} - {2'b00, pop};

  // Ready: tvalid is not looked at, so a beat is assumed in the pin flops whenever tready is high. Two beats
  // can still arrive after tready is decided, one in the pin flops and one at the next edge, so three entries
  // keep one beat a cycle.
  assign ready_next = (count_next + {2'b00, ready_q}) <= 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign s_tile_tready = ready_q;

  // Head register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (head_load) begin
      head_valid_q <= skid0_valid_q | arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (skid0_valid_q) begin
        head_data_q <= skid0_data_q;
        head_last_q <= skid0_last_q;
      end else begin
        head_data_q <= pin_data_q;
        head_last_q <= pin_last_q;
      end
    end
  end

  // Skid entries, oldest first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid0_valid_q <= 1'b0;
      skid1_valid_q <= 1'b0;
    end else begin
      if (take_skid) begin
        skid0_valid_q <= skid1_valid_q | push;
        skid1_valid_q <= skid1_valid_q & push;
      end else begin
        skid0_valid_q <= skid0_valid_q | push;
        skid1_valid_q <= skid1_valid_q | (skid0_valid_q & push);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_skid) begin
      if (skid1_valid_q) begin
        skid0_data_q <= skid1_data_q;
        skid0_last_q <= skid1_last_q;
      end else begin
        skid0_data_q <= pin_data_q;
        skid0_last_q <= pin_last_q;
      end
    end else if (push && !skid0_valid_q) begin
      skid0_data_q <= pin_data_q;
      skid0_last_q <= pin_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (take_skid ? skid1_valid_q : skid0_valid_q)) begin
      skid1_data_q <= pin_data_q;
      skid1_last_q <= pin_last_q;
    end
  end

  // No beat arrives at a full buffer
  assert property (@(posedge clk) !(push && skid1_valid_q && !take_skid));

  assign beat_valid = head_valid_q;
  assign beat_data = head_data_q;
  assign beat_last = head_last_q;

endmodule
