module wb_slot_miter #(
  parameter int PIPES = 4
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         grp_slot,
  input  logic [5:0]                   grp_op,
  input  logic [2:0]                   grp_warp,
  input  logic [3:0]                   grp_rd,
  input  logic [31:0]                  grp_imm,
  input  logic                         grp_last,
  input  logic                         grp_trail,
  input  logic [2:0]                   grp_entry,

  input  logic [PIPES-1:0][9:7]        pipe_valid,
  input  logic [PIPES-1:0][9:7][4:0]   pipe_thread,
  input  logic [PIPES-1:0]             pipe_condition,
  input  logic [PIPES-1:0][31:0]       pipe_result,
  input  logic [PIPES-1:0][31:0]       pipe_store,

  input  logic [7:0]                   lt_valid,
  input  logic [7:0][2:0]              lt_warp,
  input  logic [7:0][3:0]              lt_rd,
  input  logic [7:0][31:0]             lt_out,
  input  logic [2:0]                   lr_head_entry,
  input  logic [3:0][4:0]              lr_head_thread,
  input  logic [3:0][31:0]             lr_head_data,
  input  logic                         lr_candidate_valid,
  input  logic [2:0]                   lr_candidate_entry,
  input  logic [3:0][4:0]              lr_candidate_thread,
  input  logic [3:0]                   lr_candidate_slot_valid
);

  // slot line of the write-back, as in wb_slot_lane, where the assumption below is proved
  logic [10:0] slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 11'd0;
    end else begin
      slot <= {slot[9:0], grp_slot};
    end
  end

  for (genvar k = 0; k < PIPES; k++) begin : g_lane
    always_comb begin
      assume (!pipe_valid[k][7] || slot[8]);
    end
  end

  // write-back as designed and as mutated, side by side on the same inputs
  typedef struct packed {
    logic                        lr_pop;
    logic                        lr_held_next;
    logic [15:0]                 write_enable;
    logic [15:0][6:0]            write_row;
    logic [15:0][1:0]            write_half;
    logic [15:0][1:0][PIPES-1:0] write_select;
    logic [15:0][1:0][31:0]      beat_word;
    logic                        beat_valid;
    logic [3:0][31:0]            beat_addr;
    logic [3:0][31:0]            beat_data;
    logic [3:0][4:0]             beat_thread;
    logic [3:0]                  beat_slot_valid;
    logic [2:0]                  beat_warp;
    logic [3:0]                  beat_reg;
    logic                        beat_store;
    logic [2:0]                  beat_entry;
    logic                        mk_valid;
    logic [5:0]                  mk_op;
    logic [2:0]                  mk_warp;
    logic [31:0]                 mk_imm;
    logic [31:0]                 mk_amask;
    logic [31:0]                 mk_taken;
    logic                        mk_trail;
    logic                        st8_valid;
    logic [5:0]                  st8_op;
    logic [2:0]                  st8_warp;
    logic                        lr_wr_valid;
    logic [2:0]                  lr_wr_entry;
    logic [31:0]                 lr_wr_threads;
    logic                        busy;
  } wb_out_t;

  wb_out_t original;
  wb_out_t mutant;

  vl_wb u_original (
    .clk                     (clk),
    .rst                     (rst),
    .grp_slot                (grp_slot),
    .grp_op                  (grp_op),
    .grp_warp                (grp_warp),
    .grp_rd                  (grp_rd),
    .grp_imm                 (grp_imm),
    .grp_last                (grp_last),
    .grp_trail               (grp_trail),
    .grp_entry               (grp_entry),
    .pipe_valid              (pipe_valid),
    .pipe_thread             (pipe_thread),
    .pipe_condition          (pipe_condition),
    .pipe_result             (pipe_result),
    .pipe_store              (pipe_store),
    .lt_valid                (lt_valid),
    .lt_warp                 (lt_warp),
    .lt_rd                   (lt_rd),
    .lt_out                  (lt_out),
    .lr_head_entry           (lr_head_entry),
    .lr_head_thread          (lr_head_thread),
    .lr_head_data            (lr_head_data),
    .lr_candidate_valid      (lr_candidate_valid),
    .lr_candidate_entry      (lr_candidate_entry),
    .lr_candidate_thread     (lr_candidate_thread),
    .lr_candidate_slot_valid (lr_candidate_slot_valid),
    .lr_pop                  (original.lr_pop),
    .lr_held_next            (original.lr_held_next),
    .write_enable            (original.write_enable),
    .write_row               (original.write_row),
    .write_half              (original.write_half),
    .write_select            (original.write_select),
    .beat_word               (original.beat_word),
    .beat_valid              (original.beat_valid),
    .beat_addr               (original.beat_addr),
    .beat_data               (original.beat_data),
    .beat_thread             (original.beat_thread),
    .beat_slot_valid         (original.beat_slot_valid),
    .beat_warp               (original.beat_warp),
    .beat_reg                (original.beat_reg),
    .beat_store              (original.beat_store),
    .beat_entry              (original.beat_entry),
    .mk_valid                (original.mk_valid),
    .mk_op                   (original.mk_op),
    .mk_warp                 (original.mk_warp),
    .mk_imm                  (original.mk_imm),
    .mk_amask                (original.mk_amask),
    .mk_taken                (original.mk_taken),
    .mk_trail                (original.mk_trail),
    .st8_valid               (original.st8_valid),
    .st8_op                  (original.st8_op),
    .st8_warp                (original.st8_warp),
    .lr_wr_valid             (original.lr_wr_valid),
    .lr_wr_entry             (original.lr_wr_entry),
    .lr_wr_threads           (original.lr_wr_threads),
    .busy                    (original.busy)
  );

  vl_wb_mutant u_mutant (
    .clk                     (clk),
    .rst                     (rst),
    .grp_slot                (grp_slot),
    .grp_op                  (grp_op),
    .grp_warp                (grp_warp),
    .grp_rd                  (grp_rd),
    .grp_imm                 (grp_imm),
    .grp_last                (grp_last),
    .grp_trail               (grp_trail),
    .grp_entry               (grp_entry),
    .pipe_valid              (pipe_valid),
    .pipe_thread             (pipe_thread),
    .pipe_condition          (pipe_condition),
    .pipe_result             (pipe_result),
    .pipe_store              (pipe_store),
    .lt_valid                (lt_valid),
    .lt_warp                 (lt_warp),
    .lt_rd                   (lt_rd),
    .lt_out                  (lt_out),
    .lr_head_entry           (lr_head_entry),
    .lr_head_thread          (lr_head_thread),
    .lr_head_data            (lr_head_data),
    .lr_candidate_valid      (lr_candidate_valid),
    .lr_candidate_entry      (lr_candidate_entry),
    .lr_candidate_thread     (lr_candidate_thread),
    .lr_candidate_slot_valid (lr_candidate_slot_valid),
    .lr_pop                  (mutant.lr_pop),
    .lr_held_next            (mutant.lr_held_next),
    .write_enable            (mutant.write_enable),
    .write_row               (mutant.write_row),
    .write_half              (mutant.write_half),
    .write_select            (mutant.write_select),
    .beat_word               (mutant.beat_word),
    .beat_valid              (mutant.beat_valid),
    .beat_addr               (mutant.beat_addr),
    .beat_data               (mutant.beat_data),
    .beat_thread             (mutant.beat_thread),
    .beat_slot_valid         (mutant.beat_slot_valid),
    .beat_warp               (mutant.beat_warp),
    .beat_reg                (mutant.beat_reg),
    .beat_store              (mutant.beat_store),
    .beat_entry              (mutant.beat_entry),
    .mk_valid                (mutant.mk_valid),
    .mk_op                   (mutant.mk_op),
    .mk_warp                 (mutant.mk_warp),
    .mk_imm                  (mutant.mk_imm),
    .mk_amask                (mutant.mk_amask),
    .mk_taken                (mutant.mk_taken),
    .mk_trail                (mutant.mk_trail),
    .st8_valid               (mutant.st8_valid),
    .st8_op                  (mutant.st8_op),
    .st8_warp                (mutant.st8_warp),
    .lr_wr_valid             (mutant.lr_wr_valid),
    .lr_wr_entry             (mutant.lr_wr_entry),
    .lr_wr_threads           (mutant.lr_wr_threads),
    .busy                    (mutant.busy)
  );

  // the line above is the original's own, and the mutant changes no output
  always_comb begin
    assert (slot == u_original.slot);
    assert (mutant == original);
  end

  // every other register is equal, and the decision that differs only meets pipes without a group, so that
  // the proof closes by induction
  always_comb begin
    assert (u_mutant.active_sum == u_original.active_sum);
    assert (u_mutant.beat_hit == u_original.beat_hit);
    assert (u_mutant.beat_load_data == u_original.beat_load_data);
    assert (u_mutant.beat_row == u_original.beat_row);
    assert (u_mutant.beat_select == u_original.beat_select);
    assert (u_mutant.entry == u_original.entry);
    assert (u_mutant.group_active == u_original.group_active);
    assert (u_mutant.group_row == u_original.group_row);
    assert (u_mutant.group_taken == u_original.group_taken);
    assert (u_mutant.head_macros == u_original.head_macros);
    assert (u_mutant.head_row == u_original.head_row);
    assert (u_mutant.head_slot == u_original.head_slot);
    assert (u_mutant.head_threads == u_original.head_threads);
    assert (u_mutant.head_valid == u_original.head_valid);
    assert (u_mutant.imm == u_original.imm);
    assert (u_mutant.last == u_original.last);
    assert (u_mutant.lr_wr_entry == u_original.lr_wr_entry);
    assert (u_mutant.lr_wr_threads == u_original.lr_wr_threads);
    assert (u_mutant.lr_wr_valid == u_original.lr_wr_valid);
    assert (u_mutant.op == u_original.op);
    assert (u_mutant.pipe_macros == u_original.pipe_macros);
    assert (u_mutant.rd == u_original.rd);
    assert (u_mutant.slot == u_original.slot);
    assert (u_mutant.taken_sum == u_original.taken_sum);
    assert (u_mutant.trail == u_original.trail);
    assert (u_mutant.warp == u_original.warp);
    assert (u_mutant.write_enable == u_original.write_enable);
    assert (u_mutant.write_half == u_original.write_half);
    assert (u_mutant.write_select == u_original.write_select);
    assert (u_mutant.write_target == u_original.write_target);
    for (int k = 0; k < PIPES; k++) begin
      assert (u_mutant.write_slot[k] == u_original.write_slot[k] || u_original.write_target[k] == 32'd0);
    end
  end

endmodule
