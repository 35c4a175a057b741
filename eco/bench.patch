Outside the build: the tree carries this change; the patch applies at commit d3a62ce (scripts/eco1_source.sh).
Release 1.1, design review R17: the bench takes a first frame without first whose previous field the case gives in
vin.hex (each word checked to be one that vout_ can give), and names a stop with the current blocks taken at the tile
port against the vout_ words and pix_ beats that came for them. New options: +vindelay=N holds vin_ back for N
cycles after each reset release; +then=NAME goes on, after a reset, with case NAME under the same options except
those given again as +thenstall=, +thenpixhold=, +thentilehold=, +thenvinhold= or +thenvindelay=. In design.json
the runs "+case=tall" and "+case=workload +stall=1 +seed=1" go on with case nofirst: plain, and with stalls,
vout_ holds and vin_ held back 5000 cycles. Applied by scripts/eco1_source.sh to a copy.

--- a/design.json
+++ b/design.json
@@ -56,12 +56,12 @@
     "seconds": 40,
     "plusargs": [
       "+case=workload",
-      "+case=workload +stall=1 +seed=1",
+      "+case=workload +stall=1 +seed=1 +then=nofirst +thentilehold=1 +thenvindelay=5000",
       "+case=edges +stall=1 +seed=2",
       "+case=sizes +vinhold=1",
       "+case=sizes +stall=1 +seed=3",
       "+case=noise +stall=1 +seed=4",
-      "+case=tall",
+      "+case=tall +then=nofirst",
       "+case=edges +pixhold=1",
       "+case=workload +tilehold=1",
       "+case=noise +reset=1 +seed=5",
--- a/tb/memc_tb.sv
+++ b/tb/memc_tb.sv
@@ -6,6 +6,12 @@
 // +log=1 prints a line for every beat that moves at a port, with its cycle counted from the last reset release.
 // +casedir=PATH reads the case from PATH instead of tests/cases/NAME. +frametimes=1 prints, for each frame, the clk
 // cycles (from the last reset release) of its first tile beat, its first and last vout_ words and its last pix_ beat.
+// +vindelay=N holds vin_ back for N clk cycles after each reset release. +then=NAME goes on, once the case is done,
+// with a reset and case NAME (tests/cases/NAME) under the same options, except those given again as +thenstall=,
+// +thenpixhold=, +thentilehold=, +thenvinhold= or +thenvindelay=; +reset=1 acts in the first case only.
+// A first frame without first takes its previous field from the case's vin.hex. A stop (no beat at any port while
+// outputs are owed, or the cycle limit passed) fails with the blocks that the tile port took and the vout_ words and
+// pix_ beats that came for them, so that a lost block shows as a block taken whose word never came.
 module memc_tb;
 
   // case file capacities; a build for larger cases sets them with verilator -G
@@ -116,6 +122,10 @@
   int vinhold_mode;
   int reset_mode;
   int scanmode_mode;
+  int vindelay_mode;
+  string then_name;
+  int part;
+  bit part_done;
   int log_mode;
   int seed;
   real period_ns;
@@ -176,6 +186,10 @@
   int tile_stop_longest;
   int pix_holds_judged;
   int tile_frame;
+  bit tile_packet_start;
+  bit tile_block_packet;
+  int tile_blocks;
+  longint vin_open_cycle;
 
   // pclk side state
   longint pclk_cycle;
@@ -262,6 +276,11 @@
                      $signed(word[32:26]), $signed(word[37:33]), word[51:38], word[63:52]);
   endfunction
 
+  // a vector of a vout_ word lies within the range: dx -32 to 32, dy -12 to 12
+  function automatic bit vector_in_range(logic [6:0] dx, logic [4:0] dy);
+    return $signed(dx) >= -32 && $signed(dx) <= 32 && $signed(dy) >= -12 && $signed(dy) <= 12;
+  endfunction
+
   // case file reading
   task automatic read_case();
     string folder;
@@ -381,7 +400,18 @@
           word = word + 1;
         end
       end else if (!frame_first[f]) begin
-        fail("the first frame of the stream lacks first");
+        // a first frame without first takes its previous field from the case's first vin.hex words, each a word
+        // that vout_ can give
+        for (int k = 0; k < frame_blocks[f]; k++) begin
+          if (word >= vin_count) fail("the first frame of the stream lacks first, and vin.hex does not hold its field");
+          previous = vin_memory[word][63:0];
+          if (previous[63:52] != 12'd0 || !vector_in_range(previous[6:0], previous[11:7])
+              || !vector_in_range(previous[32:26], previous[37:33])) begin
+            fail($sformatf("vin.hex word %0d, of the field of the first frame, is no word of vout_: %s", word,
+                           vector_fields(previous)));
+          end
+          word = word + 1;
+        end
       end
     end
     if (word != vin_count) fail($sformatf("vin.hex holds %0d words, the frames take %0d", vin_count, word));
@@ -403,7 +433,8 @@
   endtask
 
   task automatic offer_vin();
-    if (vin_index < vin_count && !vin_held && !(stall_mode != 0 && draw_gap(RANDOM_VIN))) begin
+    if (vin_index < vin_count && !vin_held && clk_cycle >= vin_open_cycle
+        && !(stall_mode != 0 && draw_gap(RANDOM_VIN))) begin
       vin_valid = 1'b1;
       vin_data = vin_memory[vin_index][63:0];
       vin_offer = 1'b1;
@@ -424,6 +455,34 @@
     vin_offer = 1'b0;
   endtask
 
+  // blocks taken at the tile port against the words and beats that came for them, for the stop message
+  function automatic string output_progress();
+    string text;
+    int taken;
+    int words;
+    int beats;
+    text = $sformatf("current blocks taken at the tile port %0d, vout_ words %0d, pix_ beats %0d (%0d blocks)",
+                     tile_blocks, vout_index, pix_index, pix_index / 32);
+    if (vout_index < tile_blocks) begin
+      text = {text, $sformatf(": block %0d (%s) was taken and its word has not come, a lost block or a stop", vout_index,
+                              block_place(vout_index))};
+    end
+    for (int f = 0; f < frame_count; f++) begin
+      taken = tile_blocks - frame_first_block[f];
+      taken = taken < 0 ? 0 : (taken > frame_blocks[f] ? frame_blocks[f] : taken);
+      words = vout_index - frame_first_block[f];
+      words = words < 0 ? 0 : (words > frame_blocks[f] ? frame_blocks[f] : words);
+      beats = pix_index - 32 * frame_first_block[f];
+      beats = beats < 0 ? 0 : (beats > 32 * frame_blocks[f] ? 32 * frame_blocks[f] : beats);
+      if (words < frame_blocks[f] || beats < 32 * frame_blocks[f]) begin
+        text = {text, $sformatf("; frame %0d: %0d of its %0d blocks taken, %0d of its %0d vout words, %0d of its %0d pix beats",
+                                f, taken, frame_blocks[f], words, frame_blocks[f], beats, 32 * frame_blocks[f])};
+        break;
+      end
+    end
+    return text;
+  endfunction
+
   // clk side: checks at the rising edge
   task automatic sample_clk_side();
     bit moved;
@@ -452,6 +511,9 @@
       vout_last_cycle = -1;
       idle_cycles = 0;
       tile_frame = 0;
+      tile_packet_start = 1'b1;
+      tile_block_packet = 1'b0;
+      tile_blocks = 0;
       return;
     end
     moved = 1'b0;
@@ -459,6 +521,10 @@
     tile_moved = s_tile_tvalid && s_tile_tready;
     if (tile_moved) begin
       if (log_mode != 0) $display("LOG s_tile %0d %0d %064h", clk_cycle - release_cycle, s_tile_tlast, s_tile_tdata);
+      // a current block counts as taken once its last beat has moved
+      if (tile_packet_start) tile_block_packet = s_tile_tdata[3:0] == 4'd3;
+      if (tile_block_packet && s_tile_tlast && !tile_packet_start) tile_blocks = tile_blocks + 1;
+      tile_packet_start = s_tile_tlast;
       while (tile_frame < frame_count && frame_first_tile[tile_frame] < tile_index) begin
         tile_frame = tile_frame + 1;
       end
@@ -571,12 +637,15 @@
       last_beat_cycle = clk_cycle;
       moved = 1'b1;
     end
-    if (moved || quiet) idle_cycles = 0;
+    // cycles in which the bench holds vin_ back on purpose count as quiet
+    if (moved || quiet || (vin_index < vin_count && clk_cycle < vin_open_cycle)) idle_cycles = 0;
     else idle_cycles = idle_cycles + 1;
     if (idle_cycles > IDLE_LIMIT || clk_cycle > cycle_limit) begin
-      fail($sformatf("watchdog: %0d cycles without a beat; tile %0d of %0d, vin %0d of %0d, vout %0d of %0d, pix %0d of %0d; s_tile_tready %0b vin_ready %0b vout_valid %0b pix_valid %0b",
-                     idle_cycles, tile_index, tile_count, vin_index, vin_count, vout_index, vout_count, pix_index,
-                     pix_count, s_tile_tready, vin_ready, vout_valid, pix_valid));
+      fail($sformatf("stop: %s with outputs owed; %s; tile %0d of %0d, vin %0d of %0d, vout %0d of %0d, pix %0d of %0d; s_tile_tready %0b vin_ready %0b vout_valid %0b pix_valid %0b",
+                     idle_cycles > IDLE_LIMIT ? $sformatf("%0d cycles without a beat at any port", idle_cycles)
+                                              : $sformatf("cycle limit %0d passed", cycle_limit),
+                     output_progress(), tile_index, tile_count, vin_index, vin_count, vout_index, vout_count,
+                     pix_index, pix_count, s_tile_tready, vin_ready, vout_valid, pix_valid));
     end
   endtask
 
@@ -672,8 +741,8 @@
     end
   endtask
 
-  // end of the run
-  task automatic finish_run();
+  // end of a case: the checks of its traffic and its summary
+  task automatic end_case(bit last);
     if (pixhold_mode != 0) begin
       if (pix_holds_started < PIX_HOLD_COUNT) fail($sformatf("only %0d of %0d pix_ready holds took place",
                                                              pix_holds_started, PIX_HOLD_COUNT));
@@ -683,8 +752,13 @@
     if (vinhold_mode != 0 && vin_holds == 0) fail("no vin_ hold took place");
     $display("memc_tb: case %s: %0d tile beats and %0d vin words sent, %0d vout words and %0d pix beats compared",
              case_name, tile_count, vin_count, vout_count, pix_count);
-    $display("memc_tb: last output beat %0d clk cycles after reset, run ended at clk cycle %0d, pclk cycle %0d",
-             last_beat_cycle - release_cycle, clk_cycle, pclk_cycle);
+    if (last) begin
+      $display("memc_tb: last output beat %0d clk cycles after reset, run ended at clk cycle %0d, pclk cycle %0d",
+               last_beat_cycle - release_cycle, clk_cycle, pclk_cycle);
+    end else begin
+      $display("memc_tb: case %s done: its last output beat came %0d clk cycles after its reset release, at clk cycle %0d",
+               case_name, last_beat_cycle - release_cycle, last_beat_cycle);
+    end
     $display("memc_tb: %0d vout_ready holds, %0d vin_ holds", vout_holds, vin_holds);
     $display("memc_tb: longest gap between vout words of a frame %0d cycles, %0d past the first two words after reset",
              block_cycles_max, block_cycles_later);
@@ -698,10 +772,57 @@
         && case_name == "workload") begin
       $display("FIGURE block_cycles %0d", block_cycles_max);
     end
+  endtask
+
+  // end of the run
+  task automatic finish_run();
+    end_case(1'b1);
     $display("BENCH PASS");
     $finish;
   endtask
 
+  // the case of +then=NAME, read while the block is in reset, under the options given again for it
+  task automatic start_then_case();
+    int value;
+    part = 1;
+    case_name = then_name;
+    case_folder = {"tests/cases/", then_name};
+    if ($value$plusargs("thenstall=%d", value)) stall_mode = value;
+    if ($value$plusargs("thenpixhold=%d", value)) pixhold_mode = value;
+    if ($value$plusargs("thentilehold=%d", value)) tilehold_mode = value;
+    if ($value$plusargs("thenvinhold=%d", value)) vinhold_mode = value;
+    if ($value$plusargs("thenvindelay=%d", value)) vindelay_mode = value;
+    reset_mode = 0;
+    last_beat_cycle = clk_cycle;
+    vout_holds = 0;
+    vin_holds = 0;
+    block_cycles_max = 0;
+    block_cycles_later = 0;
+    pix_hold_seen = 1'b0;
+    tile_stop_run = 0;
+    tile_stop_longest = 0;
+    pix_holds_judged = 0;
+    pix_hold_left = 0;
+    pix_holds_started = 0;
+    pix_hold_active = 1'b0;
+    for (int f = 0; f < META_DEPTH; f++) begin
+      frame_tile_cycle[f] = -1;
+      frame_vout_first_cycle[f] = -1;
+      frame_vout_last_cycle[f] = -1;
+      frame_pix_last_cycle[f] = -1;
+    end
+    read_case();
+    cycle_limit = clk_cycle + 50000 + 600 * longint'(vout_count) + longint'(vindelay_mode);
+    quiet = 1'b0;
+    pix_quiet = 1'b0;
+    quiet_left = 0;
+    part_done = 1'b0;
+    $display("memc_tb: then case %s, stall %0d, pixhold %0d, tilehold %0d, vinhold %0d, vindelay %0d", case_name,
+             stall_mode, pixhold_mode, tilehold_mode, vinhold_mode, vindelay_mode);
+    $display("memc_tb: %0d frames, %0d tile beats, %0d vin words, %0d vout words, %0d pix beats", frame_count,
+             tile_count, vin_count, vout_count, pix_count);
+  endtask
+
   // setup
   task automatic setup();
     rst_n = 1'b0;
@@ -754,6 +875,12 @@
     tile_stop_longest = 0;
     pix_holds_judged = 0;
     tile_frame = 0;
+    tile_packet_start = 1'b1;
+    tile_block_packet = 1'b0;
+    tile_blocks = 0;
+    vin_open_cycle = 0;
+    part = 0;
+    part_done = 1'b0;
     pclk_cycle = 0;
     pclk_release_cycle = 0;
     pix_index = 0;
@@ -781,6 +908,8 @@
     if (!$value$plusargs("tilehold=%d", tilehold_mode)) tilehold_mode = 0;
     if (!$value$plusargs("vinhold=%d", vinhold_mode)) vinhold_mode = 0;
     if (!$value$plusargs("reset=%d", reset_mode)) reset_mode = 0;
+    if (!$value$plusargs("vindelay=%d", vindelay_mode)) vindelay_mode = 0;
+    if (!$value$plusargs("then=%s", then_name)) then_name = "";
     // test mode with functional data: the panel side runs on clk through the test clock multiplexer
     if (!$value$plusargs("scanmode=%d", scanmode_mode)) scanmode_mode = 0;
     scan_mode = scanmode_mode != 0;
@@ -804,10 +933,13 @@
       gap_left[i] = 0;
     end
     read_case();
-    cycle_limit = 50000 + 600 * longint'(vout_count);
+    cycle_limit = 50000 + 600 * longint'(vout_count) + longint'(vindelay_mode);
     $display("memc_tb: case %s, stall %0d, pixhold %0d, tilehold %0d, vinhold %0d, reset %0d, scanmode %0d, seed %0d, clk %0d ps, pclk %0d ps, log %0d",
              case_name, stall_mode, pixhold_mode, tilehold_mode, vinhold_mode, reset_mode, scanmode_mode, seed,
              clk_period_ps, pclk_period_ps, log_mode);
+    if (vindelay_mode != 0 || then_name != "") begin
+      $display("memc_tb: vindelay %0d, then %s", vindelay_mode, then_name == "" ? "-" : then_name);
+    end
     $display("memc_tb: %0d frames, %0d tile beats, %0d vin words, %0d vout words, %0d pix beats", frame_count,
              tile_count, vin_count, vout_count, pix_count);
   endtask
@@ -848,6 +980,7 @@
     rst_n = 1'b1;
     release_cycle = clk_cycle;
     pclk_release_cycle = pclk_cycle;
+    vin_open_cycle = clk_cycle + longint'(vindelay_mode);
     // the stream starts again at once, before the block leaves reset
     tile_index = 0;
     vin_index = 0;
@@ -874,6 +1007,20 @@
       $display("memc_tb: reset released at %0.4f ns", $realtime);
       mid_reset_done = 1'b1;
     end
+    if (then_name != "") begin
+      // once the first case is done, a reset between edges and the second case
+      wait (part_done);
+      #(ps_to_ns(clk_period_ps * 3 / 8) + 0.00025);
+      $display("memc_tb: reset asserted at %0.4f ns, case %s done", $realtime, case_name);
+      reset_number = reset_number + 1;
+      clk_reset_edges = 0;
+      pclk_reset_edges = 0;
+      rst_n = 1'b0;
+      withdraw_sources();
+      start_then_case();
+      hold_and_release_reset();
+      $display("memc_tb: reset released at %0.4f ns", $realtime);
+    end
   endtask
 
   task automatic run_clk_side();
@@ -887,9 +1034,16 @@
         pix_quiet = 1'b1;
         quiet_left = QUIET_CYCLES;
       end
-      if (quiet) begin
+      if (quiet && !part_done) begin
         quiet_left = quiet_left - 1;
-        if (quiet_left == 0) finish_run();
+        if (quiet_left == 0) begin
+          if (then_name != "" && part == 0) begin
+            end_case(1'b0);
+            part_done = 1'b1;
+          end else begin
+            finish_run();
+          end
+        end
       end
       #(ps_to_ns(clk_drive_ps));
       drive_clk_side();
