// Proof of mutant 111, stream part. The tile port and the unpacker run as in memc on a tile stream in the order of
// the interface specification; they are renamed copies (memc_tile_rx__gate, memc_unpack__gate) of the unchanged
// modules, so that the check can be run on changed ones. The ready inputs of the windows and buffers behind the
// unpacker are free.
//
// Assumptions, each a rule of MEMC interface and function, section Tile stream (the packet table and Order of the
// stream), counted over the beats that the port takes (s_tile_tvalid and s_tile_tready at a clk edge) since reset:
//   packet_lengths: a configuration packet (type 1) is its header alone, a luma column (type 2) has 16 payload
//     beats, a current block (type 3) 2 and a 4:2:2 column (type 4) 24; s_tile_tlast marks the last beat. Packets
//     of other types have any length.
//   luma_ahead: the source sends luma column m only after current block m - 6 (columns up to n + 5 before block
//     n), so a luma column header is taken only while at most 5 more luma columns than current blocks have been.
//   luma_behind: column n, which always exists, comes before block n, so a current-block header is taken only
//     while more luma columns than current blocks have been.
//
// Must hold at every step, at the unpacker's outputs: the first beat of luma column m goes to the previous-frame
// window only once the last beat of current block m - 6 has gone to the current-block buffer, counted over the
// beats that they take (valid and ready), eight a column and two a block. This is the assumption of the window
// part (window.sv). The property is checked together with auxiliary invariants (at the end) that replay the beats
// in the port's buffer from the unpacker's framing state to the port's, so that it is inductive.
module mutant111_stream_check (
  input  logic         clk,
  input  logic         rst_n,
  // Tile stream
  input  logic [255:0] s_tile_tdata,
  input  logic         s_tile_tvalid,
  input  logic         s_tile_tlast,
  // Ready inputs of the windows and buffers
  input  logic         prev_luma_ready,
  input  logic         next_luma_ready,
  input  logic         block_ready,
  input  logic         cur422_ready,
  input  logic         nxt422_ready
);

  // Tile port and unpacker
  logic              s_tile_tready;
  logic              beat_valid;
  logic [255:0]      beat_data;
  logic              beat_last;
  logic              beat_ready;
  logic              prev_luma_valid;
  logic [255:0]      prev_luma_data;
  logic              next_luma_valid;
  logic [255:0]      next_luma_data;
  logic              block_valid;
  logic [255:0]      block_data;
  logic              cur422_valid;
  logic [255:0]      cur422_data;
  logic              nxt422_valid;
  logic [255:0]      nxt422_data;
  logic              config_valid;
  logic [71:0]       config_data;
  logic              block_header;

  // Stream monitors: a framing state {in packet, type, payload beats, luma columns ahead of current blocks} after
  // the beats taken at the port, and after the beats that the unpacker has taken
  logic              taken;
  logic [13:0]       port_state_q;
  logic [2:0]        port_rules;
  logic              unpacked;
  logic [13:0]       unpacked_state_q;

  // Stream monitor at the unpacker's outputs
  logic              column_beat;
  logic              block_beat;
  logic [2:0]        column_beats_q;
  logic              block_beats_q;
  logic signed [4:0] columns_ahead_q;

  // Auxiliary invariants
  logic [1:0]        port_count;
  logic              arrive;
  logic [13:0]       replayed_state;
  logic              replayed_rules;
  logic              port_in_step;
  logic              unpacker_in_step;
  logic              outputs_in_step;
  logic              in_luma;
  logic              in_block;

  // The framing state of a monitor after one more beat
  function automatic logic [13:0] frame_step(input logic [13:0] state, input logic [3:0] beat_type,
                                             input logic beat_last);
    logic              in_packet;
    logic [3:0]        packet_type;
    logic [4:0]        payload;
    logic signed [3:0] lead;
    {in_packet, packet_type, payload, lead} = state;
    if (!in_packet) begin
      packet_type = beat_type;
      payload = 5'd0;
      if (beat_type == 4'd2) begin
        lead = lead + 4'sd1;
      end else if (beat_type == 4'd3) begin
        lead = lead - 4'sd1;
      end
    end else begin
      payload = payload + 5'd1;
    end
    in_packet = !beat_last;
    return {in_packet, packet_type, payload, lead};
  endfunction

  // The rules of the stream for one more beat: {packet_lengths, luma_ahead, luma_behind}. In a packet, a beat is
  // payload beat number payload + 1.
  function automatic logic [2:0] frame_rules(input logic [13:0] state, input logic [3:0] beat_type,
                                             input logic beat_last);
    logic              in_packet;
    logic [3:0]        packet_type;
    logic [4:0]        payload;
    logic signed [3:0] lead;
    logic              lengths;
    {in_packet, packet_type, payload, lead} = state;
    if (!in_packet) begin
      case (beat_type)
        4'd1: lengths = beat_last;
        4'd2, 4'd3, 4'd4: lengths = !beat_last;
        default: lengths = 1'b1;
      endcase
    end else begin
      case (packet_type)
        4'd2: lengths = beat_last == (payload == 5'd15);
        4'd3: lengths = beat_last == (payload == 5'd1);
        4'd4: lengths = beat_last == (payload == 5'd23);
        default: lengths = 1'b1;
      endcase
    end
    return {lengths, in_packet || (beat_type != 4'd2) || (lead <= 4'sd5),
            in_packet || (beat_type != 4'd3) || (lead > 4'sd0)};
  endfunction

  memc_tile_rx__gate u_tile_rx (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_tile_tdata  (s_tile_tdata),
    .s_tile_tvalid (s_tile_tvalid),
    .s_tile_tlast  (s_tile_tlast),
    .s_tile_tready (s_tile_tready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_ready    (beat_ready)
  );

  memc_unpack__gate u_unpack (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_ready      (beat_ready),
    .prev_luma_valid (prev_luma_valid),
    .prev_luma_data  (prev_luma_data),
    .prev_luma_ready (prev_luma_ready),
    .next_luma_valid (next_luma_valid),
    .next_luma_data  (next_luma_data),
    .next_luma_ready (next_luma_ready),
    .block_valid     (block_valid),
    .block_data      (block_data),
    .block_ready     (block_ready),
    .cur422_valid    (cur422_valid),
    .cur422_data     (cur422_data),
    .cur422_ready    (cur422_ready),
    .nxt422_valid    (nxt422_valid),
    .nxt422_data     (nxt422_data),
    .nxt422_ready    (nxt422_ready),
    .config_valid    (config_valid),
    .config_data     (config_data),
    .block_header    (block_header)
  );

  // Port monitor: reset with the port
  assign taken = s_tile_tvalid & s_tile_tready;
  assign port_rules = frame_rules(port_state_q, s_tile_tdata[3:0], s_tile_tlast);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state_q <= 14'd0;
    end else if (taken) begin
      port_state_q <= frame_step(port_state_q, s_tile_tdata[3:0], s_tile_tlast);
    end
  end

  // Unpacker monitor, over the beats that the unpacker takes from the port
  assign unpacked = beat_valid & beat_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpacked_state_q <= 14'd0;
    end else if (unpacked) begin
      unpacked_state_q <= frame_step(unpacked_state_q, beat_data[3:0], beat_last);
    end
  end

  // Output monitor: beats taken by the window and the buffer, and the columns begun ahead of the blocks completed
  assign column_beat = prev_luma_valid & prev_luma_ready;
  assign block_beat = block_valid & block_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_beats_q <= 3'd0;
      block_beats_q <= 1'b0;
      columns_ahead_q <= 5'sd0;
    end else begin
      if (column_beat) begin
        column_beats_q <= column_beats_q + 3'd1;
      end
      if (block_beat) begin
        block_beats_q <= ~block_beats_q;
      end
      if ((column_beat && (column_beats_q == 3'd0)) && !(block_beat && block_beats_q)) begin
        columns_ahead_q <= columns_ahead_q + 5'sd1;
      end else if (!(column_beat && (column_beats_q == 3'd0)) && (block_beat && block_beats_q)) begin
        columns_ahead_q <= columns_ahead_q - 5'sd1;
      end
    end
  end

  // MEMC interface and function, Tile stream
  always_comb begin
    packet_lengths: assume (!taken || port_rules[2]);
    luma_ahead: assume (!taken || port_rules[1]);
    luma_behind: assume (!taken || port_rules[0]);
  end

  // Auxiliary invariants, which make the property inductive. The port: its buffer (head, then two skid entries)
  // fills from the front, and with the beat in the pin flops it never overflows; the beats in it and in the pin
  // flops, replayed in order from the unpacker monitor's state, each keep the rules and give the port monitor's.
  assign port_count = 2'({1'b0, u_tile_rx.head_valid_q} + {1'b0, u_tile_rx.skid0_valid_q}
                         + {1'b0, u_tile_rx.skid1_valid_q});
  assign arrive = u_tile_rx.pin_valid_q & u_tile_rx.pin_ready_q;

  always_comb begin
    replayed_state = unpacked_state_q;
    replayed_rules = 1'b1;
    if (u_tile_rx.head_valid_q) begin
      replayed_rules &= &frame_rules(replayed_state, u_tile_rx.head_data_q[3:0], u_tile_rx.head_last_q);
      replayed_state = frame_step(replayed_state, u_tile_rx.head_data_q[3:0], u_tile_rx.head_last_q);
    end
    if (u_tile_rx.skid0_valid_q) begin
      replayed_rules &= &frame_rules(replayed_state, u_tile_rx.skid0_data_q[3:0], u_tile_rx.skid0_last_q);
      replayed_state = frame_step(replayed_state, u_tile_rx.skid0_data_q[3:0], u_tile_rx.skid0_last_q);
    end
    if (u_tile_rx.skid1_valid_q) begin
      replayed_rules &= &frame_rules(replayed_state, u_tile_rx.skid1_data_q[3:0], u_tile_rx.skid1_last_q);
      replayed_state = frame_step(replayed_state, u_tile_rx.skid1_data_q[3:0], u_tile_rx.skid1_last_q);
    end
    if (arrive) begin
      replayed_rules &= &frame_rules(replayed_state, u_tile_rx.pin_data_q[3:0], u_tile_rx.pin_last_q);
      replayed_state = frame_step(replayed_state, u_tile_rx.pin_data_q[3:0], u_tile_rx.pin_last_q);
    end
  end

  assign port_in_step = (!u_tile_rx.skid1_valid_q || u_tile_rx.skid0_valid_q)
                        && (!u_tile_rx.skid0_valid_q || u_tile_rx.head_valid_q)
                        && (({1'b0, port_count} + {1'b0, arrive}) <= 3'd3)
                        && (!u_tile_rx.ready_q || (({1'b0, port_count} + {1'b0, u_tile_rx.pin_ready_q}) <= 3'd2))
                        && replayed_rules && (replayed_state == port_state_q);

  // The unpacker: its state is the monitor's packet, second_q the parity of the payload beats, and no packet is
  // longer than its type allows; the luma columns taken are at most 6 ahead of the current blocks
  assign in_luma = unpacked_state_q[13] && (unpacked_state_q[12:9] == 4'd2);
  assign in_block = unpacked_state_q[13] && (unpacked_state_q[12:9] == 4'd3);

  always_comb begin
    unpacker_in_step = (u_unpack.second_q == (unpacked_state_q[13] && unpacked_state_q[4]))
                       && ($signed(unpacked_state_q[3:0]) >= 4'sd0) && ($signed(unpacked_state_q[3:0]) <= 4'sd6);
    if (!unpacked_state_q[13]) begin
      unpacker_in_step &= 3'(u_unpack.state_q) == 3'd0;
    end else begin
      case (unpacked_state_q[12:9])
        4'd2: unpacker_in_step &= (3'(u_unpack.state_q) == 3'd1) && (unpacked_state_q[8:4] <= 5'd15);
        4'd3: unpacker_in_step &= (3'(u_unpack.state_q) == 3'd2) && (unpacked_state_q[8:4] <= 5'd1);
        4'd4: unpacker_in_step &= (3'(u_unpack.state_q) == 3'd3) && (unpacked_state_q[8:4] <= 5'd23);
        default: unpacker_in_step &= 3'(u_unpack.state_q) == 3'd4;
      endcase
    end
  end

  // The outputs: beats of the column and of the block taken so far, and the columns begun ahead of the blocks
  // completed: the luma columns taken ahead of the current blocks, less a column whose first beat has not left,
  // plus a block whose last beat has not
  assign outputs_in_step = (column_beats_q == (in_luma ? 3'((unpacked_state_q[8:4] + 5'd1) >> 1) : 3'd0))
                           && (block_beats_q == (in_block && unpacked_state_q[4]))
                           && (columns_ahead_q == (5'($signed(unpacked_state_q[3:0]))
                                                   - 5'(in_luma && (unpacked_state_q[8:4] == 5'd0))
                                                   + 5'(in_block)));

  // The assumption of the window part, with the auxiliary invariants
  always_comb begin
    order: assert ((!(column_beat && (column_beats_q == 3'd0)) || (columns_ahead_q <= 5'sd5))
                   && port_in_step && unpacker_in_step && outputs_in_step);
  end

endmodule
