// Packet unpacker. The first beat of a packet is its header; its type selects where the payload beats go
// until the beat with tlast, which ends the packet whatever its length. Luma and 4:2:2 columns alternate
// their payload beats between the two windows of the type, starting with the previous or current frame.
// The payload data is passed on unchanged to every target; only the valid signals are steered. Headers are
// taken at once.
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

  // Packet state
  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_LUMA,
    STATE_BLOCK,
    STATE_422,
    STATE_DISCARD
  } state_t;

  state_t      state_q;
  state_t      payload_state;
  logic [3:0]  header_type;
  logic        in_header;
  logic        second_q;
  logic        payload_ready;
  logic        move;

  assign in_header = state_q == STATE_HEADER;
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

  // Steering
  assign prev_luma_valid = beat_valid & (state_q == STATE_LUMA) & ~second_q;
  assign next_luma_valid = beat_valid & (state_q == STATE_LUMA) & second_q;
  assign block_valid = beat_valid & (state_q == STATE_BLOCK);
  assign cur422_valid = beat_valid & (state_q == STATE_422) & ~second_q;
  assign nxt422_valid = beat_valid & (state_q == STATE_422) & second_q;
  assign config_valid = beat_valid & in_header & (header_type == TYPE_CONFIG);
  assign block_header = beat_valid & in_header & (header_type == TYPE_BLOCK);

  assign prev_luma_data = beat_data;
  assign next_luma_data = beat_data;
  assign block_data = beat_data;
  assign cur422_data = beat_data;
  assign nxt422_data = beat_data;
  assign config_data = beat_data[71:0];

  always_comb begin
    case (state_q)
      STATE_LUMA: payload_ready = second_q ? next_luma_ready : prev_luma_ready;
      STATE_BLOCK: payload_ready = block_ready;
      STATE_422: payload_ready = second_q ? nxt422_ready : cur422_ready;
      default: payload_ready = 1'b1;
    endcase
  end

  assign beat_ready = in_header | payload_ready;
  assign move = beat_valid & beat_ready;

  // Framing on tlast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_HEADER;
      second_q <= 1'b0;
    end else if (move) begin
      if (beat_last) begin
        state_q <= STATE_HEADER;
        second_q <= 1'b0;
      end else if (in_header) begin
        state_q <= payload_state;
        second_q <= 1'b0;
      end else begin
        second_q <= ~second_q;
      end
    end
  end

endmodule
