Outside the build: the tree carries this change; the patch applies at commit d3a62ce (scripts/eco1_source.sh).
Release 1.1, design review R17: memc_curblk resets full_q to 2'b10, the state between two blocks, so that after
reset block 1 is held at the block port until the sequencer's first take, and no block is lost when that take comes
late (a first frame without first waits for its vector field on vin_). Applied by scripts/eco1_source.sh to a copy.

--- a/rtl/memc_curblk.sv
+++ b/rtl/memc_curblk.sv
@@ -51,9 +51,11 @@
     end
   end
 
+  // After reset the buffer in use (1) counts as full, the state between two blocks, so that block 1 is held at
+  // the block port (block_ready low) until the first take, however late that take comes
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      full_q <= 2'b00;
+      full_q <= 2'b10;
       fill_q <= 1'b0;
       half_q <= 1'b0;
       use_q <= 1'b1;
