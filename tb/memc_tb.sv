`timescale 1ns / 1fs

// Self-checking bench of memc: it sends a case's tile and vin_ streams and compares every vout_ word and pix_ beat,
// in order, with the case's expected streams. Plusargs choose the case (+case=NAME) and the traffic (+stall=1,
// +pixhold=1, +tilehold=1, +vinhold=1, +reset=1, +seed=N, +pclk_ps=N); +period_ns=X sets the clk period.
// +log=1 prints a line for every beat that moves at a port, with its cycle counted from the last reset release.
// +casedir=PATH reads the case from PATH instead of tests/cases/NAME. +frametimes=1 prints, for each frame, the clk
// cycles (from the last reset release) of its first tile beat, its first and last vout_ words and its last pix_ beat.
// +vindelay=N holds vin_ back for N clk cycles after each reset release. +then=NAME goes on, once the case is done,
// with a reset and case NAME (tests/cases/NAME) under the same options, except those given again as +thenstall=,
// +thenpixhold=, +thentilehold=, +thenvinhold= or +thenvindelay=; +reset=1 acts in the case of +case only.
// A first frame without first takes its previous field from the case's vin.hex. A stop (no beat at any port while
// outputs are owed, or the cycle limit passed) fails with the blocks that the tile port took and the vout_ words and
// pix_ beats that came for them, so that a lost block shows as a block taken whose word never came.
// +badlen=STREAMS sends streams with protocol errors ahead of the case, each stream followed by a reset; streams are
// separated by _. A stream is that of the first frames (+badframes=N, 2 unless given) of case +badcase=NAME (the
// case of +case unless given): the packets of later frames are left out, and so are configuration packets that only
// later frames would take. Packets of type 2, 3 or 4 in it are changed in length, as the stream's items, separated
// by commas, say: TYPE:INDEX:BEATS sends packet INDEX (counted from 0 among the packets of its type) of type TYPE
// with BEATS payload beats in place of its 16, 2 or 24 (0 for the header alone with tlast; a short packet ends with
// tlast on its last beat, and a long one carries after its payload random beats whose bits 3..0 give type 3, as a
// current block's header would); random (+seed) changes 5 packets of random type and index, each short or long by a
// random number of beats, the packet right before a configuration packet that gives the next frame another size, if
// the stream has one, and the last packet of type 2, 3 or 4 of the stream, made short. These streams run under
// +stall alone, without holds or +reset, and frames without first take on vin_ the words that vout_ gave for the
// frame before. Since window contents are unspecified after a protocol error, only counts are checked: every tile
// beat is taken, every vout_ word and pix_ beat of every block comes, then no beat moves for 3000 clk cycles, after
// which s_tile_tready is high; 4000 clk cycles without a beat before that fail as a stop. The case that follows the
// last reset is checked in full.
module memc_tb;

  // case file capacities; a build for larger cases sets them with verilator -G
  parameter int TILE_DEPTH = 1 << 17;
  parameter int VECTOR_DEPTH = 1 << 13;
  parameter int PIX_DEPTH = 1 << 18;
  localparam int META_DEPTH = 1 << 10;
  localparam logic [63:0] VECTOR_MASK = 64'h0000_003f_fc00_0fff;

  // traffic shapes
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int RESET_SETTLE_EDGES = 2;
  localparam int QUIET_CYCLES = 2000;
  localparam int IDLE_LIMIT = 20000;
  localparam int VOUT_HOLD_CYCLES = 300;
  localparam int VOUT_HOLD_EVERY = 4;
  localparam int PIX_HOLD_CYCLES = 2500;
  localparam int PIX_HOLD_COUNT = 3;
  localparam int TILE_STOP_MIN_CYCLES = 256;
  localparam int VIN_HOLD_EVERY = 11;
  localparam int VIN_HOLD_IDLE_CYCLES = 120;

  // protocol errors
  localparam int BADLEN_MAX = 64;
  localparam int BADLEN_RANDOM_PACKETS = 5;
  localparam int BADLEN_LONGEST_EXTRA = 8;
  localparam int BADLEN_MAX_BEATS = 64;
  localparam int BADLEN_QUIET_CYCLES = 3000;
  localparam int BADLEN_STOP_CYCLES = 4000;

  // random streams
  localparam int RANDOM_TILE = 0;
  localparam int RANDOM_VIN = 1;
  localparam int RANDOM_VOUT = 2;
  localparam int RANDOM_PIX = 3;
  localparam int RANDOM_RESET = 4;
  localparam int RANDOM_IDLE_DATA = 5;
  localparam int RANDOM_BADLEN = 6;
  localparam int RANDOM_STREAMS = 7;

  // ports
  logic clk;
  logic pclk;
  logic rst_n;
  logic [255:0] s_tile_tdata;
  logic s_tile_tvalid;
  logic s_tile_tlast;
  logic s_tile_tready;
  logic [63:0] vin_data;
  logic vin_valid;
  logic vin_ready;
  logic [63:0] vout_data;
  logic vout_valid;
  logic vout_ready;
  logic [31:0] pix_data;
  logic pix_valid;
  logic pix_ready;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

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

  // case contents; the top bit marks an entry that the file did not fill
  logic [259:0] tile_memory [TILE_DEPTH];
  logic [67:0] vin_memory [VECTOR_DEPTH];
  logic [67:0] vout_memory [VECTOR_DEPTH];
  logic [35:0] pix_memory [PIX_DEPTH];
  logic [35:0] meta_memory [META_DEPTH];

  int tile_count;
  int vin_count;
  int vout_count;
  int pix_count;
  int frame_count;
  int frame_blocks [META_DEPTH];
  int frame_first_block [META_DEPTH];
  int frame_width [META_DEPTH];
  bit frame_first [META_DEPTH];
  // tile beat of each frame's first luma column header, and the clk cycles of the frame's first and last beats
  int frame_first_tile [META_DEPTH];
  longint frame_tile_cycle [META_DEPTH];
  longint frame_vout_first_cycle [META_DEPTH];
  longint frame_vout_last_cycle [META_DEPTH];
  longint frame_pix_last_cycle [META_DEPTH];

  // protocol errors: the changes of packet lengths, and for each vin_ word of the changed stream the vout_ word
  // that it repeats (-1 for a word of the case's vin.hex)
  string badlen_text;
  string badlen_list [$];
  int badlen_streams;
  string badlen_case;
  string badlen_folder;
  int badlen_frames;
  bit badlen_random;
  bit badlen_active;
  int badlen_count;
  int badlen_type [BADLEN_MAX];
  int badlen_index [BADLEN_MAX];
  int badlen_beats [BADLEN_MAX];
  int vin_source [VECTOR_DEPTH];
  logic [63:0] vout_given [VECTOR_DEPTH];

  // run options
  string case_name;
  string case_folder;
  int frametimes_mode;
  int stall_mode;
  int pixhold_mode;
  int tilehold_mode;
  int vinhold_mode;
  int reset_mode;
  int scanmode_mode;
  int vindelay_mode;
  string then_name;
  // parts of the run, each after a reset: the streams with protocol errors, the case, the case of +then
  int part;
  int part_total;
  bit part_done;
  string main_case_name;
  string main_case_folder;
  int main_stall_mode;
  int main_pixhold_mode;
  int main_tilehold_mode;
  int main_vinhold_mode;
  int main_vindelay_mode;
  int main_reset_mode;
  int log_mode;
  int seed;
  real period_ns;
  int clk_period_ps;
  int clk_high_ps;
  int clk_low_ps;
  int clk_drive_ps;
  int pclk_period_ps;
  int pclk_high_ps;
  int pclk_low_ps;
  int pclk_drive_ps;
  real pclk_offset_ns;

  // random state
  int unsigned random_state [RANDOM_STREAMS];
  int gap_left [RANDOM_STREAMS];

  // clock edge times
  realtime clk_edge_time;
  realtime pclk_edge_time;

  // reset state
  int reset_number;
  int clk_reset_edges;
  int pclk_reset_edges;
  bit mid_reset_done;

  // clk side state
  longint clk_cycle;
  longint release_cycle;
  longint last_beat_cycle;
  longint cycle_limit;
  int tile_index;
  bit tile_offer;
  int vin_index;
  bit vin_offer;
  int vin_since_hold;
  bit vin_held;
  int vin_holds;
  int vout_idle_cycles;
  int vout_index;
  bit vout_previous_valid;
  bit vout_previous_moved;
  logic [63:0] vout_previous_data;
  int vout_since_hold;
  int vout_hold_left;
  int vout_holds;
  longint vout_last_cycle;
  int vout_frame;
  longint block_cycles_max;
  longint block_cycles_later;
  int idle_cycles;
  int pix_moves_seen;
  bit quiet;
  int quiet_left;
  bit pix_hold_seen;
  int tile_stop_run;
  int tile_stop_longest;
  int pix_holds_judged;
  int tile_frame;
  bit tile_packet_start;
  bit tile_block_packet;
  int tile_blocks;
  longint vin_open_cycle;

  // pclk side state
  longint pclk_cycle;
  longint pclk_release_cycle;
  int pix_index;
  int pix_moves;
  bit pix_previous_valid;
  bit pix_previous_moved;
  logic [31:0] pix_previous_data;
  int pix_hold_left;
  int pix_holds_started;
  bit pix_hold_active;
  bit pix_quiet;
  int pix_frame;

  function automatic real ps_to_ns(int ps);
    return real'(ps) / 1000.0;
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL: %s (clk cycle %0d, time %0.3f ns)", message, clk_cycle, $realtime);
    $error("%s", message);
    $finish;
  endtask

  // xorshift generator, one state a stream
  function automatic int unsigned next_random(int stream);
    int unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[stream] = x;
    return x;
  endfunction

  // one cycle of a random gap pattern: short gaps often, long ones seldom
  function automatic bit draw_gap(int stream);
    int unsigned draw;
    if (gap_left[stream] > 0) begin
      gap_left[stream] = gap_left[stream] - 1;
      return 1'b1;
    end
    draw = next_random(stream) % 100;
    if (draw < 2) begin
      gap_left[stream] = 15 + int'(next_random(stream) % 48);
      return 1'b1;
    end
    if (draw < 22) begin
      gap_left[stream] = int'(next_random(stream) % 4);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [255:0] idle_data();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = next_random(RANDOM_IDLE_DATA);
    end
    return value;
  endfunction

  function automatic logic [63:0] idle_word();
    return {next_random(RANDOM_IDLE_DATA), next_random(RANDOM_IDLE_DATA)};
  endfunction

  // position of a block, for messages
  function automatic string block_place(int block);
    int frame;
    int local_block;
    frame = 0;
    while (frame + 1 < frame_count && block >= frame_first_block[frame + 1]) begin
      frame = frame + 1;
    end
    local_block = block - frame_first_block[frame];
    return $sformatf("frame %0d block (%0d, %0d)", frame, local_block % frame_width[frame],
                     local_block / frame_width[frame]);
  endfunction

  function automatic string vector_fields(logic [63:0] word);
    return $sformatf("bwd (%0d, %0d) sad %0d, fwd (%0d, %0d) sad %0d, top %03h",
                     $signed(word[6:0]), $signed(word[11:7]), word[25:12],
                     $signed(word[32:26]), $signed(word[37:33]), word[51:38], word[63:52]);
  endfunction

  // a vector of a vout_ word lies within the range: dx -32 to 32, dy -12 to 12
  function automatic bit vector_in_range(logic [6:0] dx, logic [4:0] dy);
    return $signed(dx) >= -32 && $signed(dx) <= 32 && $signed(dy) >= -12 && $signed(dy) <= 12;
  endfunction

  // case file reading
  task automatic read_case();
    string folder;
    int block_sum;
    int configs;
    bit packet_start;
    int width;
    int height;
    int pending_width;
    int pending_height;
    bit pending_first;
    int remaining;
    int word;
    int luma_columns;
    logic [63:0] previous;
    folder = {case_folder, "/"};
    for (int i = 0; i < TILE_DEPTH; i++) tile_memory[i] = {1'b1, 259'd0};
    for (int i = 0; i < VECTOR_DEPTH; i++) vin_memory[i] = {1'b1, 67'd0};
    for (int i = 0; i < VECTOR_DEPTH; i++) vout_memory[i] = {1'b1, 67'd0};
    for (int i = 0; i < PIX_DEPTH; i++) pix_memory[i] = {1'b1, 35'd0};
    for (int i = 0; i < META_DEPTH; i++) meta_memory[i] = {1'b1, 35'd0};
    $readmemh({folder, "meta.hex"}, meta_memory);
    for (int i = 0; i < 5; i++) begin
      if (meta_memory[i][35]) fail($sformatf("%smeta.hex is missing or has fewer than 5 lines", folder));
    end
    tile_count = int'(meta_memory[0][31:0]);
    vin_count = int'(meta_memory[1][31:0]);
    vout_count = int'(meta_memory[2][31:0]);
    pix_count = int'(meta_memory[3][31:0]);
    frame_count = int'(meta_memory[4][31:0]);
    if (tile_count < 1 || tile_count >= TILE_DEPTH) fail($sformatf("tile beat count %0d out of range", tile_count));
    if (vin_count < 0 || vin_count >= VECTOR_DEPTH) fail($sformatf("vin word count %0d out of range", vin_count));
    if (vout_count < 1 || vout_count >= VECTOR_DEPTH) fail($sformatf("vout word count %0d out of range", vout_count));
    if (pix_count < 1 || pix_count >= PIX_DEPTH) fail($sformatf("pix beat count %0d out of range", pix_count));
    if (frame_count < 1 || frame_count + 6 > META_DEPTH) fail($sformatf("frame count %0d out of range", frame_count));
    if (meta_memory[5 + frame_count][35] == 1'b0) fail("meta.hex has more lines than its frame count");
    block_sum = 0;
    for (int f = 0; f < frame_count; f++) begin
      if (meta_memory[5 + f][35]) fail($sformatf("meta.hex lacks the block count of frame %0d", f));
      frame_blocks[f] = int'(meta_memory[5 + f][31:0]);
      frame_first_block[f] = block_sum;
      block_sum = block_sum + frame_blocks[f];
    end
    if (block_sum != vout_count) fail($sformatf("meta.hex: frame blocks add to %0d, vout words %0d", block_sum, vout_count));
    if (pix_count != 32 * vout_count) fail($sformatf("meta.hex: %0d pix beats for %0d blocks", pix_count, vout_count));
    $readmemh({folder, "tile.hex"}, tile_memory);
    $readmemh({folder, "vin.hex"}, vin_memory);
    $readmemh({folder, "vout.hex"}, vout_memory);
    $readmemh({folder, "pix.hex"}, pix_memory);
    for (int i = 0; i <= tile_count; i++) begin
      if (tile_memory[i][259] != (i == tile_count)) fail($sformatf("tile.hex does not hold exactly %0d beats", tile_count));
      if (i < tile_count && tile_memory[i][258:257] != 2'd0) fail($sformatf("tile.hex line %0d: tlast digit above 1", i));
    end
    for (int i = 0; i <= vin_count; i++) begin
      if (vin_memory[i][67] != (i == vin_count)) fail($sformatf("vin.hex does not hold exactly %0d words", vin_count));
    end
    for (int i = 0; i <= vout_count; i++) begin
      if (vout_memory[i][67] != (i == vout_count)) fail($sformatf("vout.hex does not hold exactly %0d words", vout_count));
    end
    for (int i = 0; i <= pix_count; i++) begin
      if (pix_memory[i][35] != (i == pix_count)) fail($sformatf("pix.hex does not hold exactly %0d beats", pix_count));
    end
    // frame sizes as the frames take them: a configuration packet writes the pending set, and the first current
    // block of a frame takes it and clears its first bit
    configs = 0;
    packet_start = 1'b1;
    pending_width = 160;
    pending_height = 90;
    pending_first = 1'b1;
    remaining = 0;
    luma_columns = 0;
    for (int f = 0; f < frame_count; f++) frame_first_tile[f] = -1;
    for (int i = 0; i < tile_count; i++) begin
      if (packet_start && tile_memory[i][3:0] == 4'd2) begin
        for (int f = 0; f < frame_count; f++) begin
          if (frame_first_block[f] == luma_columns) frame_first_tile[f] = i;
        end
        luma_columns = luma_columns + 1;
      end
      if (packet_start && tile_memory[i][3:0] == 4'd1) begin
        width = int'(tile_memory[i][15:8]);
        height = int'(tile_memory[i][23:16]);
        pending_width = width < 2 ? 2 : (width > 160 ? 160 : width);
        pending_height = height < 2 ? 2 : (height > 90 ? 90 : height);
        pending_first = tile_memory[i][24];
      end
      if (packet_start && tile_memory[i][3:0] == 4'd3) begin
        if (remaining == 0) begin
          if (configs < frame_count) begin
            if (pending_width * pending_height != frame_blocks[configs]) begin
              fail($sformatf("frame %0d: configuration gives %0d x %0d blocks, meta.hex %0d", configs, pending_width,
                             pending_height, frame_blocks[configs]));
            end
            frame_width[configs] = pending_width;
            frame_first[configs] = pending_first;
          end
          configs = configs + 1;
          remaining = pending_width * pending_height;
          pending_first = 1'b0;
        end
        remaining = remaining - 1;
      end
      packet_start = tile_memory[i][256];
    end
    if (configs != frame_count) fail($sformatf("tile.hex starts %0d frames, meta.hex has %0d", configs, frame_count));
    if (remaining != 0) fail($sformatf("tile.hex ends %0d blocks before the end of its last frame", remaining));
    // vin_ vectors are those of the frame before, whose SAD fields are ignored
    word = 0;
    for (int f = 0; f < frame_count; f++) begin
      if (f > 0 && !frame_first[f]) begin
        for (int k = 0; k < frame_blocks[f - 1]; k++) begin
          previous = vout_memory[frame_first_block[f - 1] + k][63:0];
          if (word >= vin_count || (vin_memory[word][63:0] & VECTOR_MASK) != (previous & VECTOR_MASK)) begin
            fail($sformatf("vin.hex word %0d is not the vector of vout.hex word %0d", word,
                           frame_first_block[f - 1] + k));
          end
          word = word + 1;
        end
      end else if (!frame_first[f]) begin
        // a first frame without first takes its previous field from the case's first vin.hex words, each a word
        // that vout_ can give
        for (int k = 0; k < frame_blocks[f]; k++) begin
          if (word >= vin_count) fail("the first frame of the stream lacks first, and vin.hex does not hold its field");
          previous = vin_memory[word][63:0];
          if (previous[63:52] != 12'd0 || !vector_in_range(previous[6:0], previous[11:7])
              || !vector_in_range(previous[32:26], previous[37:33])) begin
            fail($sformatf("vin.hex word %0d, of the field of the first frame, is no word of vout_: %s", word,
                           vector_fields(previous)));
          end
          word = word + 1;
        end
      end
    end
    if (word != vin_count) fail($sformatf("vin.hex holds %0d words, the frames take %0d", vin_count, word));
  endtask

  // payload beats of a packet of type 2, 3 or 4
  function automatic int packet_length(int packet_type);
    case (packet_type)
      2: return 16;
      3: return 2;
      default: return 24;
    endcase
  endfunction

  function automatic string packet_name(int packet_type);
    case (packet_type)
      2: return "luma column";
      3: return "current block";
      default: return "4:2:2 column";
    endcase
  endfunction

  function automatic int clamp_size(int value, int most);
    return value < 2 ? 2 : (value > most ? most : value);
  endfunction

  // a length other than the packet's own: short (0 to length - 1 payload beats) or long (up to
  // BADLEN_LONGEST_EXTRA beats more), each half the time
  function automatic int random_length(int packet_type);
    if (next_random(RANDOM_BADLEN) % 2 == 0) return int'(next_random(RANDOM_BADLEN) % packet_length(packet_type));
    return packet_length(packet_type) + 1 + int'(next_random(RANDOM_BADLEN) % BADLEN_LONGEST_EXTRA);
  endfunction

  function automatic int find_change(int packet_type, int index);
    for (int c = 0; c < badlen_count; c++) begin
      if (badlen_type[c] == packet_type && badlen_index[c] == index) return c;
    end
    return -1;
  endfunction

  task automatic add_change(int packet_type, int index, int beats);
    if (badlen_count == BADLEN_MAX) fail($sformatf("+badlen: more than %0d packets", BADLEN_MAX));
    if (find_change(packet_type, index) >= 0) fail($sformatf("+badlen: packet %0d:%0d given twice", packet_type, index));
    badlen_type[badlen_count] = packet_type;
    badlen_index[badlen_count] = index;
    badlen_beats[badlen_count] = beats;
    badlen_count = badlen_count + 1;
  endtask

  // one stream of +badlen: items TYPE:INDEX:BEATS and the word random, separated by commas
  task automatic parse_badlen(string text);
    string item;
    int start;
    int packet_type;
    int index;
    int beats;
    badlen_count = 0;
    badlen_random = 1'b0;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        item = i > start ? text.substr(start, i - 1) : "";
        start = i + 1;
        if (item == "random") begin
          badlen_random = 1'b1;
        end else begin
          if ($sscanf(item, "%d:%d:%d", packet_type, index, beats) != 3) begin
            fail($sformatf("+badlen: item '%s' is neither TYPE:INDEX:BEATS nor random", item));
          end
          if (packet_type < 2 || packet_type > 4) fail($sformatf("+badlen: item '%s' has type %0d, not 2, 3 or 4", item,
                                                                 packet_type));
          if (index < 0) fail($sformatf("+badlen: item '%s' has a negative index", item));
          if (beats < 0 || beats > BADLEN_MAX_BEATS) fail($sformatf("+badlen: item '%s' gives %0d payload beats, not 0 to %0d",
                                                                    item, beats, BADLEN_MAX_BEATS));
          if (beats == packet_length(packet_type)) fail($sformatf("+badlen: item '%s' gives the packet its own length",
                                                                  item));
          add_change(packet_type, index, beats);
        end
      end
    end
    if (badlen_count == 0 && !badlen_random) fail("+badlen: no packet to change");
  endtask

  // the stream of the case's first badlen_frames frames, with the changes of packet length, in place of the case's
  // stream; the counts of tile beats, vin_ words, vout_ words and pix_ beats follow it
  task automatic build_badlen_stream();
    logic [259:0] changed [$];
    int kept_start [$];
    int kept_end [$];
    int kept_type [$];
    int kept_number [$];
    int size_before [$];
    int kept_blocks;
    int last_first_block;
    int packet_start;
    int packet_type;
    int luma_number;
    int block_number;
    int column_number;
    int number;
    bit keep;
    int change;
    int beats;
    int pick;
    int tries;
    int frame;
    int width;
    int height;
    int length;
    int word;
    int luma_columns;
    bit header_next;
    string note;
    logic [259:0] beat;
    if (badlen_frames < 1 || badlen_frames > frame_count) begin
      fail($sformatf("+badframes=%0d: the case has %0d frames", badlen_frames, frame_count));
    end
    last_first_block = frame_first_block[badlen_frames - 1];
    kept_blocks = last_first_block + frame_blocks[badlen_frames - 1];
    // packets of the kept frames: columns and current blocks of their blocks, configuration packets that a kept
    // frame takes, and other packets ahead of the last kept current block
    luma_number = 0;
    block_number = 0;
    column_number = 0;
    packet_start = 0;
    for (int i = 0; i < tile_count; i++) begin
      if (tile_memory[i][256] || i == tile_count - 1) begin
        packet_type = int'(tile_memory[packet_start][3:0]);
        number = 0;
        case (packet_type)
          1: begin
            keep = block_number <= last_first_block;
          end
          2: begin
            keep = luma_number < kept_blocks;
            number = luma_number;
            luma_number = luma_number + 1;
          end
          3: begin
            keep = block_number < kept_blocks;
            number = block_number;
            block_number = block_number + 1;
          end
          4: begin
            keep = column_number < kept_blocks;
            number = column_number;
            column_number = column_number + 1;
          end
          default: begin
            keep = block_number < kept_blocks;
          end
        endcase
        if (keep) begin
          if (packet_type >= 2 && packet_type <= 4 && i - packet_start != packet_length(packet_type)) begin
            fail($sformatf("%s %0d of the case has %0d payload beats", packet_name(packet_type), number,
                           i - packet_start));
          end
          kept_start.push_back(packet_start);
          kept_end.push_back(i);
          kept_type.push_back(packet_type);
          kept_number.push_back(number);
        end
        packet_start = i + 1;
      end
    end
    frame_count = badlen_frames;
    // random changes
    if (badlen_random) begin
      for (int c = 0; c < BADLEN_RANDOM_PACKETS; c++) begin
        tries = 0;
        do begin
          pick = int'(next_random(RANDOM_BADLEN) % kept_start.size());
          tries = tries + 1;
          if (tries > 10000) fail("+badlen=random: no packet of type 2, 3 or 4 left to change");
        end while (kept_type[pick] < 2 || kept_type[pick] > 4 || find_change(kept_type[pick], kept_number[pick]) >= 0);
        add_change(kept_type[pick], kept_number[pick], random_length(kept_type[pick]));
      end
      // the packet right before a configuration packet that gives the next frame another size than the frame in
      // progress
      block_number = 0;
      for (int p = 0; p < kept_start.size(); p++) begin
        if (kept_type[p] == 3) block_number = block_number + 1;
        if (kept_type[p] == 1 && block_number > 0 && p > 0 && kept_type[p - 1] >= 2 && kept_type[p - 1] <= 4) begin
          frame = 0;
          while (frame + 1 < frame_count && block_number - 1 >= frame_first_block[frame + 1]) frame = frame + 1;
          width = clamp_size(int'(tile_memory[kept_start[p]][15:8]), 160);
          height = clamp_size(int'(tile_memory[kept_start[p]][23:16]), 90);
          if (frame + 1 < frame_count && width == frame_width[frame + 1] && width * height == frame_blocks[frame + 1]
              && (width != frame_width[frame] || width * height != frame_blocks[frame])) begin
            size_before.push_back(p - 1);
          end
        end
      end
      if (size_before.size() == 0) begin
        $display("memc_tb: protocol errors: no configuration packet of the stream changes the frame size");
      end else begin
        pick = int'(next_random(RANDOM_BADLEN) % size_before.size());
        pick = size_before[pick];
        width = clamp_size(int'(tile_memory[kept_start[pick + 1]][15:8]), 160);
        height = clamp_size(int'(tile_memory[kept_start[pick + 1]][23:16]), 90);
        $display("memc_tb: protocol errors: %s %0d comes right before the configuration packet of %0d x %0d blocks",
                 packet_name(kept_type[pick]), kept_number[pick], width, height);
        if (find_change(kept_type[pick], kept_number[pick]) < 0) begin
          add_change(kept_type[pick], kept_number[pick], random_length(kept_type[pick]));
        end
      end
      // the last packet of the stream short, so that it is completed with no beat behind it
      pick = kept_start.size() - 1;
      while (pick > 0 && (kept_type[pick] < 2 || kept_type[pick] > 4)) pick = pick - 1;
      length = packet_length(kept_type[pick]);
      change = find_change(kept_type[pick], kept_number[pick]);
      if (change < 0) begin
        add_change(kept_type[pick], kept_number[pick], int'(next_random(RANDOM_BADLEN) % length));
      end else begin
        badlen_beats[change] = int'(next_random(RANDOM_BADLEN) % length);
      end
      $display("memc_tb: protocol errors: %s %0d is the last packet of type 2, 3 or 4 in the stream",
               packet_name(kept_type[pick]), kept_number[pick]);
    end
    // the changed stream; each change's count is stored negative until its packet is written, so that a change
    // whose packet the stream lacks shows
    for (int c = 0; c < badlen_count; c++) badlen_beats[c] = -1 - badlen_beats[c];
    for (int p = 0; p < kept_start.size(); p++) begin
      change = kept_type[p] >= 2 && kept_type[p] <= 4 ? find_change(kept_type[p], kept_number[p]) : -1;
      if (change < 0) begin
        for (int i = kept_start[p]; i <= kept_end[p]; i++) changed.push_back(tile_memory[i]);
      end else begin
        beats = -1 - badlen_beats[change];
        badlen_beats[change] = beats;
        length = packet_length(kept_type[p]);
        beat = tile_memory[kept_start[p]];
        beat[256] = beats == 0;
        changed.push_back(beat);
        for (int b = 0; b < beats; b++) begin
          if (b < length) begin
            beat = tile_memory[kept_start[p] + 1 + b];
          end else begin
            // a beat beyond the packet's length looks like the header of a current block, so that an unpacker that
            // took it for a header would add a block
            beat = 260'd0;
            for (int w = 0; w < 8; w++) beat[32*w +: 32] = next_random(RANDOM_BADLEN);
            beat[3:0] = 4'd3;
          end
          beat[256] = b == beats - 1;
          changed.push_back(beat);
        end
      end
    end
    for (int c = 0; c < badlen_count; c++) begin
      if (badlen_beats[c] < 0) begin
        fail($sformatf("+badlen: the stream of the first %0d frames has no %s %0d", badlen_frames,
                       packet_name(badlen_type[c]), badlen_index[c]));
      end
    end
    if (changed.size() >= TILE_DEPTH) fail($sformatf("the changed stream of %0d beats is too long", changed.size()));
    length = 0;
    for (int p = 0; p < kept_start.size(); p++) length = length + kept_end[p] - kept_start[p] + 1;
    $display("memc_tb: protocol errors: the first %0d frames of case %s (%0d blocks), %0d tile beats in place of %0d",
             badlen_frames, case_name, kept_blocks, changed.size(), length);
    for (int c = 0; c < badlen_count; c++) begin
      note = badlen_beats[c] == 0 ? ", the header alone with tlast" : "";
      $display("memc_tb: protocol error: %s %0d (%s) sent with %0d payload beats where its type has %0d%s",
               packet_name(badlen_type[c]), badlen_index[c], block_place(badlen_index[c]), badlen_beats[c],
               packet_length(badlen_type[c]), note);
    end
    tile_count = changed.size();
    for (int i = 0; i < tile_count; i++) tile_memory[i] = changed[i];
    tile_memory[tile_count] = {1'b1, 259'd0};
    // tile beat of each frame's first luma column header
    for (int f = 0; f < frame_count; f++) frame_first_tile[f] = -1;
    luma_columns = 0;
    header_next = 1'b1;
    for (int i = 0; i < tile_count; i++) begin
      if (header_next && tile_memory[i][3:0] == 4'd2) begin
        for (int f = 0; f < frame_count; f++) begin
          if (frame_first_block[f] == luma_columns) frame_first_tile[f] = i;
        end
        luma_columns = luma_columns + 1;
      end
      header_next = tile_memory[i][256];
    end
    // vin_ words: a frame without first takes the words that vout_ gave for the frame before; a first frame
    // without first takes the case's vin.hex words
    word = 0;
    for (int f = 0; f < frame_count; f++) begin
      if (!frame_first[f]) begin
        for (int k = 0; k < frame_blocks[f]; k++) begin
          vin_source[word] = f > 0 ? frame_first_block[f - 1] + k : -1;
          word = word + 1;
        end
      end
    end
    vin_count = word;
    vout_count = kept_blocks;
    pix_count = 32 * kept_blocks;
  endtask

  // clk side: sources
  task automatic offer_tile();
    if (tile_index < tile_count && !(stall_mode != 0 && draw_gap(RANDOM_TILE))) begin
      s_tile_tvalid = 1'b1;
      s_tile_tlast = tile_memory[tile_index][256];
      s_tile_tdata = tile_memory[tile_index][255:0];
      tile_offer = 1'b1;
    end else begin
      s_tile_tvalid = 1'b0;
      s_tile_tlast = next_random(RANDOM_IDLE_DATA) % 2 == 1;
      s_tile_tdata = idle_data();
      tile_offer = 1'b0;
    end
  endtask

  // a vin_ word that repeats a vout_ word waits for it
  function automatic bit vin_word_there();
    return !badlen_active || vin_source[vin_index] < vout_index;
  endfunction

  task automatic offer_vin();
    if (vin_index < vin_count && !vin_held && clk_cycle >= vin_open_cycle && vin_word_there()
        && !(stall_mode != 0 && draw_gap(RANDOM_VIN))) begin
      vin_valid = 1'b1;
      vin_data = badlen_active && vin_source[vin_index] >= 0 ? vout_given[vin_source[vin_index]]
                                                             : vin_memory[vin_index][63:0];
      vin_offer = 1'b1;
    end else begin
      vin_valid = 1'b0;
      vin_data = idle_word();
      vin_offer = 1'b0;
    end
  endtask

  task automatic withdraw_sources();
    s_tile_tvalid = 1'b0;
    s_tile_tlast = 1'b0;
    s_tile_tdata = idle_data();
    tile_offer = 1'b0;
    vin_valid = 1'b0;
    vin_data = idle_word();
    vin_offer = 1'b0;
  endtask

  // blocks taken at the tile port against the words and beats that came for them, for the stop message
  function automatic string output_progress();
    string text;
    int taken;
    int words;
    int beats;
    text = $sformatf("current blocks taken at the tile port %0d, vout_ words %0d, pix_ beats %0d (%0d blocks)",
                     tile_blocks, vout_index, pix_index, pix_index / 32);
    if (vout_index < tile_blocks) begin
      text = {text, $sformatf(": block %0d (%s) was taken and its word has not come, a lost block or a stop", vout_index,
                              block_place(vout_index))};
    end
    for (int f = 0; f < frame_count; f++) begin
      taken = tile_blocks - frame_first_block[f];
      taken = taken < 0 ? 0 : (taken > frame_blocks[f] ? frame_blocks[f] : taken);
      words = vout_index - frame_first_block[f];
      words = words < 0 ? 0 : (words > frame_blocks[f] ? frame_blocks[f] : words);
      beats = pix_index - 32 * frame_first_block[f];
      beats = beats < 0 ? 0 : (beats > 32 * frame_blocks[f] ? 32 * frame_blocks[f] : beats);
      if (words < frame_blocks[f] || beats < 32 * frame_blocks[f]) begin
        text = {text, $sformatf("; frame %0d: %0d of its %0d blocks taken, %0d of its %0d vout words, %0d of its %0d pix beats",
                                f, taken, frame_blocks[f], words, frame_blocks[f], beats, 32 * frame_blocks[f])};
        break;
      end
    end
    return text;
  endfunction

  // clk side: checks at the rising edge
  task automatic sample_clk_side();
    bit moved;
    bit tile_moved;
    bit vout_moved;
    logic [63:0] expected;
    longint gap;
    if (!rst_n) begin
      clk_reset_edges = clk_reset_edges + 1;
      if (reset_number > 0 || clk_reset_edges > RESET_SETTLE_EDGES) begin
        if (s_tile_tready) fail("s_tile_tready high during reset");
        if (vin_ready) fail("vin_ready high during reset");
        if (vout_valid) fail("vout_valid high during reset");
      end
      tile_index = 0;
      vin_index = 0;
      vin_since_hold = 0;
      vin_held = 1'b0;
      vout_idle_cycles = 0;
      vout_index = 0;
      vout_previous_valid = 1'b0;
      vout_previous_moved = 1'b0;
      vout_since_hold = 0;
      vout_hold_left = 0;
      vout_frame = 0;
      vout_last_cycle = -1;
      idle_cycles = 0;
      tile_frame = 0;
      tile_packet_start = 1'b1;
      tile_block_packet = 1'b0;
      tile_blocks = 0;
      return;
    end
    moved = 1'b0;
    // tile and vin_ sources
    tile_moved = s_tile_tvalid && s_tile_tready;
    if (tile_moved) begin
      if (log_mode != 0) $display("LOG s_tile %0d %0d %064h", clk_cycle - release_cycle, s_tile_tlast, s_tile_tdata);
      // a current block counts as taken once its last beat has moved
      if (tile_packet_start) tile_block_packet = s_tile_tdata[3:0] == 4'd3;
      if (tile_block_packet && s_tile_tlast) tile_blocks = tile_blocks + 1;
      tile_packet_start = s_tile_tlast;
      while (tile_frame < frame_count && frame_first_tile[tile_frame] < tile_index) begin
        tile_frame = tile_frame + 1;
      end
      if (tile_frame < frame_count && frame_first_tile[tile_frame] == tile_index) begin
        frame_tile_cycle[tile_frame] = clk_cycle - release_cycle;
        tile_frame = tile_frame + 1;
      end
      tile_index = tile_index + 1;
      tile_offer = 1'b0;
      moved = 1'b1;
    end
    if (vin_valid && vin_ready) begin
      if (log_mode != 0) $display("LOG vin %0d %016h", clk_cycle - release_cycle, vin_data);
      vin_index = vin_index + 1;
      vin_offer = 1'b0;
      moved = 1'b1;
      if (vinhold_mode != 0) begin
        vin_since_hold = vin_since_hold + 1;
        if (vin_since_hold == VIN_HOLD_EVERY) begin
          vin_since_hold = 0;
          vin_held = 1'b1;
          vin_holds = vin_holds + 1;
        end
      end
    end
    // vout_ stream rule
    if (vout_previous_valid && !vout_previous_moved) begin
      if (!vout_valid) fail($sformatf("vout_valid fell before word %0d moved", vout_index));
      if (vout_data != vout_previous_data) begin
        fail($sformatf("vout_data changed from %016h to %016h before word %0d moved", vout_previous_data, vout_data,
                       vout_index));
      end
    end
    vout_moved = vout_valid && vout_ready;
    if (vout_moved) begin
      if (log_mode != 0) $display("LOG vout %0d %016h", clk_cycle - release_cycle, vout_data);
      if (vout_index >= vout_count) fail($sformatf("vout word %0d beyond the %0d expected: %016h", vout_index,
                                                   vout_count, vout_data));
      expected = vout_memory[vout_index][63:0];
      // after a protocol error the words are counted only, and kept for vin_
      if (badlen_active) vout_given[vout_index] = vout_data;
      if (!badlen_active && vout_data != expected) begin
        fail($sformatf("vout word %0d (%s): expected %016h, got %016h; expected %s; got %s", vout_index,
                       block_place(vout_index), expected, vout_data, vector_fields(expected),
                       vector_fields(vout_data)));
      end
      // longest gap between words of one frame
      while (vout_frame + 1 < frame_count && vout_index >= frame_first_block[vout_frame + 1]) begin
        vout_frame = vout_frame + 1;
        vout_last_cycle = -1;
      end
      if (vout_index == frame_first_block[vout_frame]) begin
        frame_vout_first_cycle[vout_frame] = clk_cycle - release_cycle;
      end
      frame_vout_last_cycle[vout_frame] = clk_cycle - release_cycle;
      if (vout_last_cycle >= 0) begin
        gap = clk_cycle - vout_last_cycle;
        if (gap > block_cycles_max) block_cycles_max = gap;
        if (vout_index > 1 && gap > block_cycles_later) block_cycles_later = gap;
      end
      vout_last_cycle = clk_cycle;
      vout_index = vout_index + 1;
      last_beat_cycle = clk_cycle;
      moved = 1'b1;
      if (tilehold_mode != 0) begin
        vout_since_hold = vout_since_hold + 1;
        if (vout_since_hold == VOUT_HOLD_EVERY) begin
          vout_since_hold = 0;
          vout_hold_left = VOUT_HOLD_CYCLES;
          vout_holds = vout_holds + 1;
        end
      end
    end
    vout_previous_valid = vout_valid;
    vout_previous_moved = vout_moved;
    vout_previous_data = vout_data;
    // vin_ holds end once the estimators have stopped, so that the words that follow arrive while blocks start
    if (vout_moved) begin
      vout_idle_cycles = 0;
    end else begin
      vout_idle_cycles = vout_idle_cycles + 1;
    end
    if (vin_held && vout_idle_cycles >= VIN_HOLD_IDLE_CYCLES) vin_held = 1'b0;
    // tile port stop during pix_ holds
    if (pix_hold_active) begin
      if (!pix_hold_seen) begin
        pix_hold_seen = 1'b1;
        tile_stop_run = 0;
        tile_stop_longest = 0;
      end
      if (s_tile_tvalid && !s_tile_tready) begin
        tile_stop_run = tile_stop_run + 1;
        if (tile_stop_run > tile_stop_longest) tile_stop_longest = tile_stop_run;
      end else begin
        tile_stop_run = 0;
      end
    end else if (pix_hold_seen) begin
      pix_hold_seen = 1'b0;
      $display("memc_tb: pix_ready hold %0d: s_tile_tready low for at most %0d cycles in a row, tile beat %0d of %0d",
               pix_holds_started, tile_stop_longest, tile_index, tile_count);
      if (tile_index < tile_count) begin
        pix_holds_judged = pix_holds_judged + 1;
        if (tile_stop_longest < TILE_STOP_MIN_CYCLES) begin
          fail($sformatf("pix_ready hold %0d: s_tile_tready low for only %0d cycles in a row, expected %0d or more",
                         pix_holds_started, tile_stop_longest, TILE_STOP_MIN_CYCLES));
        end
      end
    end
    // watchdog
    if (pix_moves != pix_moves_seen) begin
      pix_moves_seen = pix_moves;
      last_beat_cycle = clk_cycle;
      moved = 1'b1;
    end
    // cycles in which the bench holds vin_ back on purpose count as quiet
    if (moved || quiet || (vin_index < vin_count && clk_cycle < vin_open_cycle)) idle_cycles = 0;
    else idle_cycles = idle_cycles + 1;
    if (idle_cycles > (badlen_active ? BADLEN_STOP_CYCLES : IDLE_LIMIT) || clk_cycle > cycle_limit) begin
      fail($sformatf("stop%s: %s with outputs owed; %s; tile %0d of %0d, vin %0d of %0d, vout %0d of %0d, pix %0d of %0d; s_tile_tready %0b vin_ready %0b vout_valid %0b pix_valid %0b",
                     badlen_active ? " after the protocol errors" : "",
                     idle_cycles > (badlen_active ? BADLEN_STOP_CYCLES : IDLE_LIMIT)
                       ? $sformatf("%0d cycles without a beat at any port", idle_cycles)
                                              : $sformatf("cycle limit %0d passed", cycle_limit),
                     output_progress(), tile_index, tile_count, vin_index, vin_count, vout_index, vout_count,
                     pix_index, pix_count, s_tile_tready, vin_ready, vout_valid, pix_valid));
    end
  endtask

  // clk side: inputs, a quarter period after the edge
  task automatic drive_clk_side();
    if (!rst_n) begin
      withdraw_sources();
      vout_ready = 1'b1;
      return;
    end
    if (!tile_offer) offer_tile();
    if (!vin_offer) offer_vin();
    if (quiet) begin
      vout_ready = 1'b1;
    end else if (tilehold_mode != 0) begin
      vout_ready = vout_hold_left == 0;
      if (vout_hold_left > 0) vout_hold_left = vout_hold_left - 1;
    end else if (stall_mode != 0) begin
      vout_ready = !draw_gap(RANDOM_VOUT);
    end else begin
      vout_ready = 1'b1;
    end
  endtask

  // pclk side: checks at the rising edge
  task automatic sample_pclk_side();
    bit pix_moved;
    logic [31:0] expected;
    int block;
    int beat;
    if (!rst_n) begin
      pclk_reset_edges = pclk_reset_edges + 1;
      if ((reset_number > 0 || pclk_reset_edges > RESET_SETTLE_EDGES) && pix_valid) fail("pix_valid high during reset");
      pix_index = 0;
      pix_previous_valid = 1'b0;
      pix_previous_moved = 1'b0;
      pix_frame = 0;
      return;
    end
    // pix_ stream rule
    if (pix_previous_valid && !pix_previous_moved) begin
      if (!pix_valid) fail($sformatf("pix_valid fell before beat %0d moved", pix_index));
      if (pix_data != pix_previous_data) begin
        fail($sformatf("pix_data changed from %08h to %08h before beat %0d moved", pix_previous_data, pix_data,
                       pix_index));
      end
    end
    pix_moved = pix_valid && pix_ready;
    if (pix_moved) begin
      if (log_mode != 0) $display("LOG pix %0d %08h", pclk_cycle - pclk_release_cycle, pix_data);
      if (pix_index >= pix_count) fail($sformatf("pix beat %0d beyond the %0d expected: %08h", pix_index, pix_count,
                                                 pix_data));
      expected = pix_memory[pix_index][31:0];
      if (!badlen_active && pix_data != expected) begin
        block = pix_index / 32;
        beat = pix_index % 32;
        fail($sformatf("pix beat %0d (%s, row %0d, pair %0d): expected %08h, got %08h", pix_index,
                       block_place(block), beat / 4, beat % 4, expected, pix_data));
      end
      while (pix_frame + 1 < frame_count && pix_index >= 32 * frame_first_block[pix_frame + 1]) begin
        pix_frame = pix_frame + 1;
      end
      frame_pix_last_cycle[pix_frame] = clk_cycle - release_cycle;
      pix_index = pix_index + 1;
      pix_moves = pix_moves + 1;
      // long holds from fixed points of the stream
      if (pixhold_mode != 0 && pix_holds_started < PIX_HOLD_COUNT
          && pix_index >= (pix_holds_started + 1) * (pix_count / (PIX_HOLD_COUNT + 2))) begin
        pix_holds_started = pix_holds_started + 1;
        pix_hold_left = PIX_HOLD_CYCLES;
        pix_hold_active = 1'b1;
      end
    end
    pix_previous_valid = pix_valid;
    pix_previous_moved = pix_moved;
    pix_previous_data = pix_data;
  endtask

  // pclk side: pix_ready, a quarter period after the edge
  task automatic drive_pclk_side();
    if (!rst_n || pix_quiet) begin
      pix_ready = 1'b1;
    end else if (pixhold_mode != 0) begin
      pix_ready = pix_hold_left == 0;
      if (pix_hold_left > 0) begin
        pix_hold_left = pix_hold_left - 1;
        if (pix_hold_left == 0) pix_hold_active = 1'b0;
      end
    end else if (stall_mode != 0) begin
      pix_ready = !draw_gap(RANDOM_PIX);
    end else begin
      pix_ready = 1'b1;
    end
  endtask

  // end of a case: the checks of its traffic and its summary
  task automatic end_case(bit last);
    if (pixhold_mode != 0) begin
      if (pix_holds_started < PIX_HOLD_COUNT) fail($sformatf("only %0d of %0d pix_ready holds took place",
                                                             pix_holds_started, PIX_HOLD_COUNT));
      if (pix_holds_judged == 0) fail("no pix_ready hold ended while tile beats were left: the tile port stop was not judged");
    end
    if (tilehold_mode != 0 && vout_holds == 0) fail("no vout_ready hold took place");
    if (vinhold_mode != 0 && vin_holds == 0) fail("no vin_ hold took place");
    if (badlen_active) begin
      $display("memc_tb: stream %0d with protocol errors: %0d tile beats taken and %0d vin words sent, %0d vout words and %0d pix beats counted, then %0d clk cycles without a beat",
               part + 1, tile_count, vin_count, vout_count, pix_count, BADLEN_QUIET_CYCLES);
    end else begin
      $display("memc_tb: case %s: %0d tile beats and %0d vin words sent, %0d vout words and %0d pix beats compared",
               case_name, tile_count, vin_count, vout_count, pix_count);
    end
    if (last) begin
      $display("memc_tb: last output beat %0d clk cycles after reset, run ended at clk cycle %0d, pclk cycle %0d",
               last_beat_cycle - release_cycle, clk_cycle, pclk_cycle);
    end else begin
      $display("memc_tb: %s done: its last output beat came %0d clk cycles after its reset release, at clk cycle %0d",
               badlen_active ? $sformatf("stream %0d with protocol errors", part + 1) : {"case ", case_name},
               last_beat_cycle - release_cycle, last_beat_cycle);
    end
    $display("memc_tb: %0d vout_ready holds, %0d vin_ holds", vout_holds, vin_holds);
    $display("memc_tb: longest gap between vout words of a frame %0d cycles, %0d past the first two words after reset",
             block_cycles_max, block_cycles_later);
    if (frametimes_mode != 0) begin
      for (int f = 0; f < frame_count; f++) begin
        $display("FRAME %0d blocks %0d first_tile %0d vout_first %0d vout_last %0d pix_last %0d", f, frame_blocks[f],
                 frame_tile_cycle[f], frame_vout_first_cycle[f], frame_vout_last_cycle[f], frame_pix_last_cycle[f]);
      end
    end
    if (stall_mode == 0 && pixhold_mode == 0 && tilehold_mode == 0 && vinhold_mode == 0 && reset_mode == 0
        && badlen_text == "" && case_name == "workload") begin
      $display("FIGURE block_cycles %0d", block_cycles_max);
    end
  endtask

  // end of the run
  task automatic finish_run();
    end_case(1'b1);
    $display("BENCH PASS");
    $finish;
  endtask

  // the case of +then=NAME, read while the block is in reset, under the options given again for it
  task automatic start_part(int next);
    int value;
    part = next;
    badlen_active = part < badlen_streams;
    if (badlen_active) begin
      // a stream with protocol errors, under +stall alone
      case_name = badlen_case;
      case_folder = badlen_folder;
      stall_mode = main_stall_mode;
      pixhold_mode = 0;
      tilehold_mode = 0;
      vinhold_mode = 0;
      vindelay_mode = 0;
      reset_mode = 0;
    end else if (part == badlen_streams) begin
      case_name = main_case_name;
      case_folder = main_case_folder;
      stall_mode = main_stall_mode;
      pixhold_mode = main_pixhold_mode;
      tilehold_mode = main_tilehold_mode;
      vinhold_mode = main_vinhold_mode;
      vindelay_mode = main_vindelay_mode;
      reset_mode = main_reset_mode;
    end else begin
      case_name = then_name;
      case_folder = {"tests/cases/", then_name};
      if ($value$plusargs("thenstall=%d", value)) stall_mode = value;
      if ($value$plusargs("thenpixhold=%d", value)) pixhold_mode = value;
      if ($value$plusargs("thentilehold=%d", value)) tilehold_mode = value;
      if ($value$plusargs("thenvinhold=%d", value)) vinhold_mode = value;
      if ($value$plusargs("thenvindelay=%d", value)) vindelay_mode = value;
      reset_mode = 0;
    end
    last_beat_cycle = clk_cycle;
    vout_holds = 0;
    vin_holds = 0;
    block_cycles_max = 0;
    block_cycles_later = 0;
    pix_hold_seen = 1'b0;
    tile_stop_run = 0;
    tile_stop_longest = 0;
    pix_holds_judged = 0;
    pix_hold_left = 0;
    pix_holds_started = 0;
    pix_hold_active = 1'b0;
    for (int f = 0; f < META_DEPTH; f++) begin
      frame_tile_cycle[f] = -1;
      frame_vout_first_cycle[f] = -1;
      frame_vout_last_cycle[f] = -1;
      frame_pix_last_cycle[f] = -1;
    end
    read_case();
    if (badlen_active) begin
      $display("memc_tb: stream %0d of %0d with protocol errors, +badlen item '%s', from case %s, stall %0d", part + 1,
               badlen_streams, badlen_list[part], case_name, stall_mode);
      parse_badlen(badlen_list[part]);
      build_badlen_stream();
    end else if (part > badlen_streams) begin
      $display("memc_tb: then case %s, stall %0d, pixhold %0d, tilehold %0d, vinhold %0d, vindelay %0d", case_name,
               stall_mode, pixhold_mode, tilehold_mode, vinhold_mode, vindelay_mode);
    end else if (part > 0) begin
      $display("memc_tb: case %s, after the streams with protocol errors", case_name);
    end
    cycle_limit = clk_cycle + 50000 + 600 * longint'(vout_count) + longint'(vindelay_mode);
    quiet = 1'b0;
    pix_quiet = 1'b0;
    quiet_left = 0;
    part_done = 1'b0;
    $display("memc_tb: %0d frames, %0d tile beats, %0d vin words, %0d vout words, %0d pix beats", frame_count,
             tile_count, vin_count, vout_count, pix_count);
  endtask

  // setup
  task automatic setup();
    int value;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'd0;
    s_tile_tvalid = 1'b0;
    s_tile_tlast = 1'b0;
    s_tile_tdata = 256'd0;
    vin_valid = 1'b0;
    vin_data = 64'd0;
    vout_ready = 1'b1;
    pix_ready = 1'b1;
    clk = 1'b0;
    pclk = 1'b0;
    clk_edge_time = -1.0;
    pclk_edge_time = -1.0;
    reset_number = 0;
    clk_reset_edges = 0;
    pclk_reset_edges = 0;
    mid_reset_done = 1'b0;
    clk_cycle = 0;
    release_cycle = 0;
    last_beat_cycle = 0;
    tile_index = 0;
    tile_offer = 1'b0;
    vin_index = 0;
    vin_offer = 1'b0;
    vin_since_hold = 0;
    vin_held = 1'b0;
    vin_holds = 0;
    vout_idle_cycles = 0;
    vout_index = 0;
    vout_previous_valid = 1'b0;
    vout_previous_moved = 1'b0;
    vout_previous_data = 64'd0;
    vout_since_hold = 0;
    vout_hold_left = 0;
    vout_holds = 0;
    vout_last_cycle = -1;
    vout_frame = 0;
    block_cycles_max = 0;
    block_cycles_later = 0;
    idle_cycles = 0;
    pix_moves_seen = 0;
    quiet = 1'b0;
    quiet_left = 0;
    pix_hold_seen = 1'b0;
    tile_stop_run = 0;
    tile_stop_longest = 0;
    pix_holds_judged = 0;
    tile_frame = 0;
    tile_packet_start = 1'b1;
    tile_block_packet = 1'b0;
    tile_blocks = 0;
    vin_open_cycle = 0;
    part = 0;
    part_done = 1'b0;
    pclk_cycle = 0;
    pclk_release_cycle = 0;
    pix_index = 0;
    pix_moves = 0;
    pix_previous_valid = 1'b0;
    pix_previous_moved = 1'b0;
    pix_previous_data = 32'd0;
    pix_hold_left = 0;
    pix_holds_started = 0;
    pix_hold_active = 1'b0;
    pix_quiet = 1'b0;
    pix_frame = 0;
    for (int f = 0; f < META_DEPTH; f++) begin
      frame_tile_cycle[f] = -1;
      frame_vout_first_cycle[f] = -1;
      frame_vout_last_cycle[f] = -1;
      frame_pix_last_cycle[f] = -1;
    end
    // options
    if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
    if (!$value$plusargs("casedir=%s", case_folder)) case_folder = {"tests/cases/", case_name};
    if (!$value$plusargs("frametimes=%d", frametimes_mode)) frametimes_mode = 0;
    if (!$value$plusargs("stall=%d", stall_mode)) stall_mode = 0;
    if (!$value$plusargs("pixhold=%d", pixhold_mode)) pixhold_mode = 0;
    if (!$value$plusargs("tilehold=%d", tilehold_mode)) tilehold_mode = 0;
    if (!$value$plusargs("vinhold=%d", vinhold_mode)) vinhold_mode = 0;
    if (!$value$plusargs("reset=%d", reset_mode)) reset_mode = 0;
    if (!$value$plusargs("vindelay=%d", vindelay_mode)) vindelay_mode = 0;
    if (!$value$plusargs("then=%s", then_name)) then_name = "";
    if (!$value$plusargs("badlen=%s", badlen_text)) badlen_text = "";
    if ($value$plusargs("badcase=%s", badlen_case)) begin
      badlen_folder = {"tests/cases/", badlen_case};
    end else begin
      badlen_case = case_name;
      badlen_folder = case_folder;
    end
    if (!$value$plusargs("badframes=%d", badlen_frames)) badlen_frames = 2;
    badlen_active = 1'b0;
    // streams separated by _
    badlen_list.delete();
    if (badlen_text != "") begin
      value = 0;
      for (int i = 0; i <= badlen_text.len(); i++) begin
        if (i == badlen_text.len() || badlen_text[i] == "_") begin
          badlen_list.push_back(i > value ? badlen_text.substr(value, i - 1) : "");
          value = i + 1;
        end
      end
    end
    badlen_streams = badlen_list.size();
    main_case_name = case_name;
    main_case_folder = case_folder;
    // test mode with functional data: the panel side runs on clk through the test clock multiplexer
    if (!$value$plusargs("scanmode=%d", scanmode_mode)) scanmode_mode = 0;
    scan_mode = scanmode_mode != 0;
    if (!$value$plusargs("log=%d", log_mode)) log_mode = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    if (!$value$plusargs("pclk_ps=%d", pclk_period_ps)) pclk_period_ps = 13468;
    clk_period_ps = int'($rtoi(period_ns * 1000.0 + 0.5));
    if (clk_period_ps < 8 || pclk_period_ps < 8) fail($sformatf("clock periods %0d ps and %0d ps too short",
                                                                clk_period_ps, pclk_period_ps));
    clk_high_ps = clk_period_ps / 2;
    clk_low_ps = clk_period_ps - clk_high_ps;
    clk_drive_ps = clk_period_ps / 4;
    pclk_high_ps = pclk_period_ps / 2;
    pclk_low_ps = pclk_period_ps - pclk_high_ps;
    pclk_drive_ps = pclk_period_ps / 4;
    pclk_offset_ns = (2000.5 + real'(pclk_period_ps % 1000)) / 1000.0;
    for (int i = 0; i < RANDOM_STREAMS; i++) begin
      random_state[i] = 32'h9e3779b9 * (i + 1) ^ (32'h85ebca6b * (seed + 1));
      if (random_state[i] == 0) random_state[i] = 32'h2545f491;
      gap_left[i] = 0;
    end
    main_stall_mode = stall_mode;
    main_pixhold_mode = pixhold_mode;
    main_tilehold_mode = tilehold_mode;
    main_vinhold_mode = vinhold_mode;
    main_vindelay_mode = vindelay_mode;
    main_reset_mode = reset_mode;
    part_total = badlen_streams + 1 + (then_name != "" ? 1 : 0);
    $display("memc_tb: case %s, stall %0d, pixhold %0d, tilehold %0d, vinhold %0d, reset %0d, scanmode %0d, seed %0d, clk %0d ps, pclk %0d ps, log %0d",
             case_name, stall_mode, pixhold_mode, tilehold_mode, vinhold_mode, reset_mode, scanmode_mode, seed,
             clk_period_ps, pclk_period_ps, log_mode);
    if (vindelay_mode != 0 || then_name != "") begin
      $display("memc_tb: vindelay %0d, then %s", vindelay_mode, then_name == "" ? "-" : then_name);
    end
    if (badlen_streams > 0) begin
      $display("memc_tb: %0d streams with protocol errors from case %s ahead of the case", badlen_streams,
               badlen_case);
    end
    start_part(0);
  endtask

  // clk edges lie on whole picoseconds, pclk edges half a picosecond off them and the asynchronous reset edges a
  // quarter picosecond off them, so that none of them ever fall on the same time
  task automatic run_clk();
    forever begin
      #(ps_to_ns(clk_low_ps));
      clk = 1'b1;
      if ($realtime == pclk_edge_time) fail("clk and pclk edges at the same time");
      clk_edge_time = $realtime;
      #(ps_to_ns(clk_high_ps));
      clk = 1'b0;
      if ($realtime == pclk_edge_time) fail("clk and pclk edges at the same time");
      clk_edge_time = $realtime;
    end
  endtask

  task automatic run_pclk();
    #(pclk_offset_ns);
    forever begin
      pclk = 1'b1;
      if ($realtime == clk_edge_time) fail("clk and pclk edges at the same time");
      pclk_edge_time = $realtime;
      #(ps_to_ns(pclk_high_ps));
      pclk = 1'b0;
      if ($realtime == clk_edge_time) fail("clk and pclk edges at the same time");
      pclk_edge_time = $realtime;
      #(ps_to_ns(pclk_low_ps));
    end
  endtask

  // reset held over both clocks, released between edges
  task automatic hold_and_release_reset();
    while (clk_reset_edges < RESET_CLK_CYCLES || pclk_reset_edges < RESET_PCLK_CYCLES) @(posedge clk);
    #(ps_to_ns(clk_period_ps * 3 / 8) + 0.00025);
    rst_n = 1'b1;
    release_cycle = clk_cycle;
    pclk_release_cycle = pclk_cycle;
    vin_open_cycle = clk_cycle + longint'(vindelay_mode);
    // the stream starts again at once, before the block leaves reset
    tile_index = 0;
    vin_index = 0;
    offer_tile();
    offer_vin();
  endtask

  task automatic run_mid_reset();
    int reset_at;
    if (reset_mode != 0 && !mid_reset_done) begin
      // a second reset in mid-traffic, at a random time between edges
      reset_at = vout_count / 4 + int'(next_random(RANDOM_RESET) % (vout_count / 2 + 1));
      while (vout_index < reset_at) @(posedge clk);
      #(ps_to_ns(1 + int'(next_random(RANDOM_RESET) % (2 * clk_period_ps - 1))) + 0.00025);
      $display("memc_tb: reset asserted at %0.4f ns, after vout word %0d and pix beat %0d", $realtime, vout_index,
               pix_index);
      reset_number = reset_number + 1;
      clk_reset_edges = 0;
      pclk_reset_edges = 0;
      rst_n = 1'b0;
      withdraw_sources();
      hold_and_release_reset();
      $display("memc_tb: reset released at %0.4f ns", $realtime);
      mid_reset_done = 1'b1;
    end
  endtask

  task automatic run_reset();
    hold_and_release_reset();
    run_mid_reset();
    while (part + 1 < part_total) begin
      // once a part is done, a reset between edges and the next part
      wait (part_done);
      #(ps_to_ns(clk_period_ps * 3 / 8) + 0.00025);
      $display("memc_tb: reset asserted at %0.4f ns, %s done", $realtime,
               badlen_active ? $sformatf("stream %0d with protocol errors", part + 1) : {"case ", case_name});
      reset_number = reset_number + 1;
      clk_reset_edges = 0;
      pclk_reset_edges = 0;
      rst_n = 1'b0;
      withdraw_sources();
      start_part(part + 1);
      hold_and_release_reset();
      $display("memc_tb: reset released at %0.4f ns", $realtime);
      run_mid_reset();
    end
  endtask

  task automatic run_clk_side();
    forever begin
      @(posedge clk);
      clk_cycle = clk_cycle + 1;
      sample_clk_side();
      if (rst_n && !quiet && (reset_mode == 0 || mid_reset_done) && tile_index == tile_count
          && vin_index == vin_count && vout_index == vout_count && pix_index == pix_count) begin
        quiet = 1'b1;
        pix_quiet = 1'b1;
        quiet_left = badlen_active ? BADLEN_QUIET_CYCLES : QUIET_CYCLES;
      end
      if (quiet && !part_done) begin
        quiet_left = quiet_left - 1;
        if (quiet_left == 0) begin
          // after the protocol errors the block has taken the whole stream and stands ready for the next packet
          if (badlen_active && !s_tile_tready) begin
            fail($sformatf("s_tile_tready low %0d clk cycles after the last beat of the stream with protocol errors",
                           BADLEN_QUIET_CYCLES));
          end
          if (part + 1 < part_total) begin
            end_case(1'b0);
            part_done = 1'b1;
          end else begin
            finish_run();
          end
        end
      end
      #(ps_to_ns(clk_drive_ps));
      drive_clk_side();
    end
  endtask

  task automatic run_pclk_side();
    forever begin
      if (scanmode_mode != 0) begin
        @(posedge clk);
      end else begin
        @(posedge pclk);
      end
      pclk_cycle = pclk_cycle + 1;
      sample_pclk_side();
      #(ps_to_ns(scanmode_mode != 0 ? clk_drive_ps : pclk_drive_ps));
      drive_pclk_side();
    end
  endtask

  // every process waits for the setup, so that none depends on the order of initial blocks
  bit setup_done = 1'b0;

  initial begin
    setup();
    setup_done = 1'b1;
  end

  initial begin
    wait (setup_done);
    run_clk();
  end

  initial begin
    wait (setup_done);
    run_pclk();
  end

  initial begin
    wait (setup_done);
    run_reset();
  end

  initial begin
    wait (setup_done);
    run_clk_side();
  end

  initial begin
    wait (setup_done);
    run_pclk_side();
  end

endmodule
