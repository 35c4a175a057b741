// Packet unpacker. The first beat of a packet is its header; its type selects where the payload beats go
// until the beat with tlast, which ends the packet whatever its length. Luma and 4:2:2 columns alternate
// their payload beats between the two windows of the type, starting with the previous or current frame.
// The payload data is passed on unchanged to every target; only the valid signals are steered. Headers are
// taken at once.
// The units behind the unpacker count beats, so every packet of type 2, 3 or 4 passes on exactly its length
// (16, 2 or 24 payload beats): a packet that ends short, a header with tlast included, is completed with beats
// of zeros while the port waits, and the beats of a long packet beyond its length are discarded up to tlast.
module memc_unpack (
  input  logic         clk,
  input  logic         rst_n,
  // Beats from the tile port
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  output logic         beat_ready,
  // Previous-frame luma window
  output logic         prev_luma_valid,
  output logic [255:0] prev_luma_data,
  input  logic         prev_luma_ready,
  // Next-frame luma window
  output logic         next_luma_valid,
  output logic [255:0] next_luma_data,
  input  logic         next_luma_ready,
  // Current block buffer
  output logic         block_valid,
  output logic [255:0] block_data,
  input  logic         block_ready,
  // Current-frame 4:2:2 window
  output logic         cur422_valid,
  output logic [255:0] cur422_data,
  input  logic         cur422_ready,
  // Next-frame 4:2:2 window
  output logic         nxt422_valid,
  output logic [255:0] nxt422_data,
  input  logic         nxt422_ready,
  // Configuration header
  output logic         config_valid,
  output logic [71:0]  config_data,
  // Current-block header
  output logic         block_header
);

  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_LUMA = 4'd2;
  localparam logic [3:0] TYPE_BLOCK = 4'd3;
  localparam logic [3:0] TYPE_422 = 4'd4;

  // Index of the last payload beat of each type: its length less one
  localparam logic [4:0] LAST_LUMA = 5'd15;
  localparam logic [4:0] LAST_BLOCK = 5'd1;
  localparam logic [4:0] LAST_422 = 5'd23;

  // Packet state
  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_LUMA,
    STATE_BLOCK,
    STATE_422,
    STATE_DISCARD
  } state_t;

  state_t         state_q;
  state_t         payload_state;
  logic [3:0]     header_type;
  logic           header_payload;
  logic           in_header;
  logic           in_discard;
  logic           in_payload;
  logic           second_q;
  logic [4:0]     count_q;
  logic           pad_q;
  logic [4:0]     last_index;
  logic           complete;
  logic           payload_valid;
  logic [255:0]   payload_data;
  logic           target_ready;
  logic           port_move;
  logic           target_move;

  assign in_header = state_q == STATE_HEADER;
  assign in_discard = state_q == STATE_DISCARD;
  assign in_payload = (state_q == STATE_LUMA) | (state_q == STATE_BLOCK) | (state_q == STATE_422);
  assign header_type = beat_data[3:0];

  // State after a header
  always_comb begin
    case (header_type)
      TYPE_LUMA: payload_state = STATE_LUMA;
      TYPE_BLOCK: payload_state = STATE_BLOCK;
      TYPE_422: payload_state = STATE_422;
      default: payload_state = STATE_DISCARD;
    endcase
  end

  assign header_payload = payload_state != STATE_DISCARD;

  // Length of the packet in progress
  always_comb begin
    case (state_q)
      STATE_LUMA: last_index = LAST_LUMA;
      STATE_BLOCK: last_index = LAST_BLOCK;
      default: last_index = LAST_422;
    endcase
  end

  assign complete = count_q == last_index;

  // Payload beats: from the port, or zeros while a short packet is completed
  assign payload_valid = pad_q | beat_valid;
  assign payload_data = pad_q ? 256'd0 : beat_data;

  // Steering
  assign prev_luma_valid = payload_valid & (state_q == STATE_LUMA) & ~second_q;
  assign next_luma_valid = payload_valid & (state_q == STATE_LUMA) & second_q;
  assign block_valid = payload_valid & (state_q == STATE_BLOCK);
  assign cur422_valid = payload_valid & (state_q == STATE_422) & ~second_q;
  assign nxt422_valid = payload_valid & (state_q == STATE_422) & second_q;
  assign config_valid = beat_valid & in_header & (header_type == TYPE_CONFIG);
  assign block_header = beat_valid & in_header & (header_type == TYPE_BLOCK);

  assign prev_luma_data = payload_data;
  assign next_luma_data = payload_data;
  assign block_data = payload_data;
  assign cur422_data = payload_data;
  assign nxt422_data = payload_data;
  assign config_data = beat_data[71:0];

  always_comb begin
    case (state_q)
      STATE_LUMA: target_ready = second_q ? next_luma_ready : prev_luma_ready;
      STATE_BLOCK: target_ready = block_ready;
      STATE_422: target_ready = second_q ? nxt422_ready : cur422_ready;
      default: target_ready = 1'b0;
    endcase
  end

  // The port waits while a short packet is completed
  assign beat_ready = in_header | in_discard | (target_ready & ~pad_q);
  assign port_move = beat_valid & beat_ready;
  assign target_move = in_payload & payload_valid & target_ready;

  // Framing on tlast, and the count of payload beats passed on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_HEADER;
      second_q <= 1'b0;
      count_q <= 5'd0;
      pad_q <= 1'b0;
    end else if (in_header) begin
      if (port_move) begin
        second_q <= 1'b0;
        count_q <= 5'd0;
        if (header_payload) begin
          state_q <= payload_state;
          pad_q <= beat_last;
        end else if (!beat_last) begin
          state_q <= STATE_DISCARD;
        end
      end
    end else if (in_discard) begin
      if (port_move && beat_last) begin
        state_q <= STATE_HEADER;
      end
    end else if (target_move) begin
      if (complete) begin
        state_q <= (pad_q | beat_last) ? STATE_HEADER : STATE_DISCARD;
        second_q <= 1'b0;
        count_q <= 5'd0;
        pad_q <= 1'b0;
      end else begin
        second_q <= ~second_q;
        count_q <= count_q + 5'd1;
        pad_q <= pad_q | beat_last;
      end
    end
  end

endmodule
