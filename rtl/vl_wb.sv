module vl_wb #(
  parameter int PIPES = 4
) (
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              grp_slot,
  input  logic [5:0]                        grp_op,
  input  logic [2:0]                        grp_warp,
  input  logic [3:0]                        grp_rd,
  input  logic [31:0]                       grp_imm,
  input  logic                              grp_last,
  input  logic                              grp_trail,
  input  logic [2:0]                        grp_entry,

  input  logic [PIPES-1:0][9:7]             pipe_valid,
  input  logic [PIPES-1:0][9:7][4:0]        pipe_thread,
  input  logic [PIPES-1:0]                  pipe_condition,
  input  logic [PIPES-1:0][31:0]            pipe_result,
  input  logic [PIPES-1:0][31:0]            pipe_store,

  input  logic [7:0]                        lt_valid,
  input  logic [7:0][2:0]                   lt_warp,
  input  logic [7:0][3:0]                   lt_rd,
  input  logic [7:0][31:0]                  lt_out,

  input  logic [2:0]                        lr_head_entry,
  input  logic [3:0][4:0]                   lr_head_thread,
  input  logic [3:0][31:0]                  lr_head_data,
  input  logic                              lr_candidate_valid,
  input  logic [2:0]                        lr_candidate_entry,
  input  logic [3:0][4:0]                   lr_candidate_thread,
  input  logic [3:0]                        lr_candidate_slot_valid,
  output logic                              lr_pop,
  output logic                              lr_held_next,

  output logic [15:0]                       write_enable,
  output logic [15:0][6:0]                  write_row,
  output logic [15:0][1:0]                  write_half,
  output logic [15:0][1:0][PIPES-1:0]       write_select,
  output logic [15:0][1:0][31:0]            beat_word,

  output logic                              beat_valid,
  output logic [3:0][31:0]                  beat_addr,
  output logic [3:0][31:0]                  beat_data,
  output logic [3:0][4:0]                   beat_thread,
  output logic [3:0]                        beat_slot_valid,
  output logic [2:0]                        beat_warp,
  output logic [3:0]                        beat_reg,
  output logic                              beat_store,
  output logic [2:0]                        beat_entry,

  output logic                              mk_valid,
  output logic [5:0]                        mk_op,
  output logic [2:0]                        mk_warp,
  output logic [31:0]                       mk_imm,
  output logic [31:0]                       mk_amask,
  output logic [31:0]                       mk_taken,
  output logic                              mk_trail,

  output logic                              st8_valid,
  output logic [5:0]                        st8_op,
  output logic [2:0]                        st8_warp,

  output logic                              lr_wr_valid,
  output logic [2:0]                        lr_wr_entry,
  output logic [31:0]                       lr_wr_threads,

  output logic                              busy
);

  localparam logic [5:0] LD = 6'h30;
  localparam logic [5:0] ST = 6'h31;
  localparam logic [5:0] BRA = 6'h38;
  localparam logic [5:0] JOIN = 6'h39;
  localparam logic [5:0] VOTE = 6'h3a;

  // slot control line, index is the cycle plus one
  logic [10:0]       slot;
  logic [10:0][5:0]  op;
  logic [10:0][2:0]  warp;
  logic [10:0][3:0]  rd;
  logic [10:0][31:0] imm;
  logic [10:0]       last;
  logic [10:0]       trail;
  logic [10:0][2:0]  entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 11'd0;
    end else begin
      slot <= {slot[9:0], grp_slot};
    end
  end

  always_ff @(posedge clk) begin
    op <= {op[9:0], grp_op};
    warp <= {warp[9:0], grp_warp};
    rd <= {rd[9:0], grp_rd};
    imm <= {imm[9:0], grp_imm};
    last <= {last[9:0], grp_last};
    trail <= {trail[9:0], grp_trail};
    entry <= {entry[9:0], grp_entry};
  end

  // macros written by the pipes in cycle 9, known from cycle 7
  logic        writes7;
  logic [15:0] pipe_macros_next;
  logic [15:0] pipe_macros;

  assign writes7 = slot[8] & (op[8][5:4] != 2'b11);

  always_comb begin
    pipe_macros_next = 16'd0;
    for (int k = 0; k < PIPES; k++) begin
      if (writes7 & pipe_valid[k][7]) begin
        pipe_macros_next[{pipe_thread[k][7][4], pipe_thread[k][7][2:0]}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_macros <= pipe_macros_next;
  end

  // oldest load-return beat, its slots filtered against the load table
  logic        head_valid;
  logic [3:0]  head_slot;
  logic [31:0] head_threads;
  logic [15:0] head_macros;
  logic [6:0]  head_row;
  logic        pop;
  logic        load_head;

  logic [31:0] candidate_out;
  logic [3:0]  take;
  logic [31:0] take_threads;
  logic [15:0] take_macros;

  assign pop = head_valid & ~|(pipe_macros & head_macros);
  assign load_head = ~head_valid | pop;
  assign lr_pop = pop;
  assign lr_held_next = load_head ? lr_candidate_valid : 1'b1;

  // while a beat is held the next one is filtered, for use after the pop;
  // threads written at the end of this cycle and of the next one are no longer outstanding
  logic [31:0]      written_now;
  logic [31:0]      written_next;
  logic [3:0][31:0] slot_thread;

  assign written_now = (lr_wr_valid & (lr_wr_entry == lr_candidate_entry)) ? lr_wr_threads : 32'd0;
  assign written_next = (head_valid & (lr_head_entry == lr_candidate_entry)) ? head_threads : 32'd0;
  assign candidate_out = lt_out[lr_candidate_entry] & {32{lt_valid[lr_candidate_entry]}} & ~written_now & ~written_next;

  // a thread that comes twice in one beat is taken from its first slot
  always_comb begin
    take = 4'd0;
    take_threads = 32'd0;
    for (int s = 0; s < 4; s++) begin
      logic repeated;
      slot_thread[s] = 32'd1 << lr_candidate_thread[s];
      repeated = 1'b0;
      for (int r = 0; r < s; r++) begin
        repeated = repeated | (lr_candidate_slot_valid[r] & (lr_candidate_thread[r] == lr_candidate_thread[s]));
      end
      take[s] = lr_candidate_slot_valid[s] & |(slot_thread[s] & candidate_out) & ~repeated;
      take_threads = take_threads | ({32{take[s]}} & slot_thread[s]);
    end
  end

  // pair p holds threads p % 8 + 16 (p / 8) and that plus 8
  for (genvar p = 0; p < 16; p++) begin : g_take_pair
    assign take_macros[p] = take_threads[(p / 8) * 16 + p % 8] | take_threads[(p / 8) * 16 + p % 8 + 8];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= lr_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_slot <= take;
      head_threads <= take_threads;
      head_macros <= take_macros;
      head_row <= {lt_warp[lr_candidate_entry], lt_rd[lr_candidate_entry]};
    end
  end

  // The write decision and target threads of cycle 9 are registered a cycle early. The decision has a copy
  // for each slice and the targets are one-hot, so that no register drives the write selects of all macros.
  localparam int SLICE_BANKS = 8 / PIPES;

  logic [PIPES-1:0]       write_slot;
  logic [PIPES-1:0][31:0] write_target;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
    end else begin
      write_slot <= {PIPES{writes7}};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PIPES; k++) begin
      write_target[k] <= {32{pipe_valid[k][7]}} & (32'd1 << pipe_thread[k][7]);
    end
  end

  // write controls for cycle 9, registered at the end of cycle 8
  logic [15:0][1:0][PIPES-1:0]     pipe_select_next;
  logic [15:0][1:0][3:0]           beat_select_next;
  logic [15:0][1:0][3:0]           beat_select;
  logic [15:0]                     beat_hit;
  logic [6:0]                      group_row;
  logic [6:0]                      beat_row;
  logic [3:0][31:0]                beat_load_data;

  for (genvar p = 0; p < 16; p++) begin : g_pair
    for (genvar h = 0; h < 2; h++) begin : g_half
      localparam logic [4:0] THREAD = 5'((p / 8) * 16 + h * 8 + p % 8);

      for (genvar k = 0; k < PIPES; k++) begin : g_pipe
        assign pipe_select_next[p][h][k] = write_slot[(p % 8) / SLICE_BANKS] & write_target[k][THREAD];
      end

      for (genvar s = 0; s < 4; s++) begin : g_slot
        assign beat_select_next[p][h][s] = pop & head_slot[s] & (lr_head_thread[s] == THREAD);
      end

      logic [31:0] word;

      always_comb begin
        word = 32'd0;
        for (int s = 0; s < 4; s++) begin
          word = word | ({32{beat_select[p][h][s]}} & beat_load_data[s]);
        end
      end

      assign beat_word[p][h] = word;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_enable[p] <= 1'b0;
      end else begin
        write_enable[p] <= |{pipe_select_next[p], beat_select_next[p]};
      end
    end

    always_ff @(posedge clk) begin
      write_half[p][0] <= |{pipe_select_next[p][0], beat_select_next[p][0]};
      write_half[p][1] <= |{pipe_select_next[p][1], beat_select_next[p][1]};
      beat_hit[p] <= |beat_select_next[p];
    end

    assign write_row[p] = beat_hit[p] ? beat_row : group_row;
  end

  always_ff @(posedge clk) begin
    write_select <= pipe_select_next;
    beat_select <= beat_select_next;
    group_row <= {warp[9], rd[9]};
    beat_row <= head_row;
    beat_load_data <= lr_head_data;
    lr_wr_entry <= lr_head_entry;
    lr_wr_threads <= head_threads;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lr_wr_valid <= 1'b0;
    end else begin
      lr_wr_valid <= pop & (head_threads != 32'd0);
    end
  end

  // stack step in cycle 8
  assign st8_valid = slot[9];
  assign st8_op = op[9];
  assign st8_warp = warp[9];

  // branch and vote masks, gathered over the instruction's groups
  // The bits of the group in cycle 9 are decoded a cycle early, to keep mk_* close to registers.
  logic        branch_group;
  logic [31:0] group_active_next;
  logic [31:0] group_taken_next;
  logic [31:0] group_active;
  logic [31:0] group_taken;
  logic [31:0] active_sum;
  logic [31:0] taken_sum;

  always_comb begin
    group_active_next = 32'd0;
    group_taken_next = 32'd0;
    for (int k = 0; k < PIPES; k++) begin
      if (pipe_valid[k][8]) begin
        group_active_next[pipe_thread[k][8]] = 1'b1;
        group_taken_next[pipe_thread[k][8]] = pipe_condition[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    group_active <= group_active_next;
    group_taken <= group_taken_next;
  end

  assign branch_group = slot[10] & ((op[10] == BRA) | (op[10] == VOTE));

  always_ff @(posedge clk) begin
    if (rst | mk_valid) begin
      active_sum <= 32'd0;
      taken_sum <= 32'd0;
    end else if (branch_group) begin
      active_sum <= active_sum | group_active;
      taken_sum <= taken_sum | group_taken;
    end
  end

  assign mk_valid = slot[10] & (trail[10] | (last[10] & ((op[10] == BRA) | (op[10] == JOIN) | (op[10] == VOTE))));
  assign mk_op = op[10];
  assign mk_warp = warp[10];
  assign mk_imm = imm[10];
  assign mk_amask = active_sum | group_active;
  assign mk_taken = taken_sum | group_taken;
  assign mk_trail = trail[10];

  // memory beat into the queue at the end of cycle 9
  assign beat_valid = slot[10] & ((op[10] == LD) | (op[10] == ST)) & pipe_valid[0][9];
  assign beat_warp = warp[10];
  assign beat_reg = rd[10];
  assign beat_store = (op[10] == ST);
  assign beat_entry = entry[10];

  for (genvar k = 0; k < 4; k++) begin : g_beat_slot
    if (k < PIPES) begin : g_used
      assign beat_slot_valid[k] = pipe_valid[k][9];
      assign beat_addr[k] = pipe_valid[k][9] ? pipe_result[k] : 32'd0;
      assign beat_data[k] = pipe_valid[k][9] ? pipe_store[k] : 32'd0;
      assign beat_thread[k] = pipe_valid[k][9] ? pipe_thread[k][9] : 5'd0;
    end else begin : g_unused
      assign beat_slot_valid[k] = 1'b0;
      assign beat_addr[k] = 32'd0;
      assign beat_data[k] = 32'd0;
      assign beat_thread[k] = 5'd0;
    end
  end

  assign busy = |slot | head_valid | lr_wr_valid;

endmodule
