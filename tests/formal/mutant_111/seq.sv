// Proof of mutant 111, sequencer part (memc_seq: 'cycle_q <= LAST_READ' stuck at 0 in reads_pending, so that a
// luma column may be written while a block still reads with 11 columns ahead instead of 10). The original and the
// mutated sequencer (memc_seq__gate) take the same inputs, free but for one assumption, and all their outputs must
// be equal at every step.
//
// The two differ only in a write cycle of a running block's reads with 11 columns written ahead of the blocks
// begun and a beat in both luma windows. The assumption rules out that case at the sequencer's own inputs: the
// stream order of MEMC interface and function (section Order of the stream: luma columns up to n + 5 before
// current block n), restated where the sequencer sees the luma beats (prev_has_beat, next_has_beat) and the
// blocks (cur_next_full, its own begins). The order only allows a window a beat of a column while that column is
// at most 10 ahead of the blocks begun; the window part (window.sv) proves this at the sequencer's inputs from the
// same rule at the inputs of a luma window and the current-block buffer, and the stream part (stream.sv) proves that
// rule from the order of the tile stream.
//
// The count of columns ahead is taken from the sequencer's outputs: a column is written when its last pair is
// (luma_write with luma_write_pair 15), and a block begins with block_begin.
module mutant111_seq_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       est_pending,
  input  logic [7:0] est_width,
  input  logic [7:0] est_height,
  input  logic       prev_has_beat,
  input  logic       next_has_beat,
  input  logic       cur_next_full,
  input  logic       store_ready
);

  logic [93:0] observed_a;
  logic [93:0] observed_b;
  logic        column_written;
  logic [3:0]  written_ahead_q;

  memc_seq u_a (
    .clk                (clk),
    .rst_n              (rst_n),
    .est_pending        (est_pending),
    .est_width          (est_width),
    .est_height         (est_height),
    .est_take           (observed_a[93]),
    .prev_has_beat      (prev_has_beat),
    .next_has_beat      (next_has_beat),
    .luma_write         (observed_a[92]),
    .luma_write_slot    (observed_a[91:88]),
    .luma_write_pair    (observed_a[87:84]),
    .cur_next_full      (cur_next_full),
    .cur_take           (observed_a[83]),
    .cur_read           (observed_a[82]),
    .cur_read_row       (observed_a[81:79]),
    .store_ready        (store_ready),
    .block_begin        (observed_a[78]),
    .block_done         (observed_a[77]),
    .next_column        (observed_a[76:69]),
    .next_row           (observed_a[68:62]),
    .next_first_column  (observed_a[61]),
    .next_first_row     (observed_a[60]),
    .next_last_column   (observed_a[59]),
    .next_last_row      (observed_a[58]),
    .pipeline_enable    (observed_a[57]),
    .candidate_next     (observed_a[56]),
    .read_stop          (observed_a[55]),
    .block_end          (observed_a[54]),
    .start_ready        (observed_a[53]),
    .block_slot         (observed_a[52:49]),
    .block_left_reach   (observed_a[48:46]),
    .block_right_reach  (observed_a[45:43]),
    .block_right_near   (observed_a[42]),
    .block_top_limit    (observed_a[41:37]),
    .block_bottom_limit (observed_a[36:32]),
    .next_slot          (observed_a[31:28]),
    .next_left_reach    (observed_a[27:25]),
    .next_right_reach   (observed_a[24:22]),
    .next_right_near    (observed_a[21]),
    .update0_dx         (observed_a[20:17]),
    .update0_dy         (observed_a[16:14]),
    .update1_dx         (observed_a[13:10]),
    .update1_dy         (observed_a[9:7]),
    .update2_dx         (observed_a[6:3]),
    .update2_dy         (observed_a[2:0])
  );

  memc_seq__gate u_b (
    .clk                (clk),
    .rst_n              (rst_n),
    .est_pending        (est_pending),
    .est_width          (est_width),
    .est_height         (est_height),
    .est_take           (observed_b[93]),
    .prev_has_beat      (prev_has_beat),
    .next_has_beat      (next_has_beat),
    .luma_write         (observed_b[92]),
    .luma_write_slot    (observed_b[91:88]),
    .luma_write_pair    (observed_b[87:84]),
    .cur_next_full      (cur_next_full),
    .cur_take           (observed_b[83]),
    .cur_read           (observed_b[82]),
    .cur_read_row       (observed_b[81:79]),
    .store_ready        (store_ready),
    .block_begin        (observed_b[78]),
    .block_done         (observed_b[77]),
    .next_column        (observed_b[76:69]),
    .next_row           (observed_b[68:62]),
    .next_first_column  (observed_b[61]),
    .next_first_row     (observed_b[60]),
    .next_last_column   (observed_b[59]),
    .next_last_row      (observed_b[58]),
    .pipeline_enable    (observed_b[57]),
    .candidate_next     (observed_b[56]),
    .read_stop          (observed_b[55]),
    .block_end          (observed_b[54]),
    .start_ready        (observed_b[53]),
    .block_slot         (observed_b[52:49]),
    .block_left_reach   (observed_b[48:46]),
    .block_right_reach  (observed_b[45:43]),
    .block_right_near   (observed_b[42]),
    .block_top_limit    (observed_b[41:37]),
    .block_bottom_limit (observed_b[36:32]),
    .next_slot          (observed_b[31:28]),
    .next_left_reach    (observed_b[27:25]),
    .next_right_reach   (observed_b[24:22]),
    .next_right_near    (observed_b[21]),
    .update0_dx         (observed_b[20:17]),
    .update0_dy         (observed_b[16:14]),
    .update1_dx         (observed_b[13:10]),
    .update1_dy         (observed_b[9:7]),
    .update2_dx         (observed_b[6:3]),
    .update2_dy         (observed_b[2:0])
  );

  // Columns written ahead of the blocks begun, from the original's outputs; reset with the sequencer
  assign column_written = observed_a[92] && (observed_a[87:84] == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_ahead_q <= 4'd0;
    end else if (column_written && !observed_a[78]) begin
      written_ahead_q <= written_ahead_q + 4'd1;
    end else if (!column_written && observed_a[78]) begin
      written_ahead_q <= written_ahead_q - 4'd1;
    end
  end

  // Stream order at the sequencer's inputs (proved by the window part): both windows hold a beat only of a column
  // at most 10 ahead of the blocks begun
  always_comb begin
    column_lead: assume (!(prev_has_beat && next_has_beat) || (written_ahead_q <= 4'd10));
  end

  // One property, so that the prover works on a single output
  always_comb begin
    equal: assert (observed_b == observed_a);
  end

endmodule
