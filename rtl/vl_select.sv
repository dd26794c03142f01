module vl_select #(
  parameter int PIPES = 4,
  localparam int SLICE_PAIRS = 16 / PIPES
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               rst_n,
  input  logic                               core_run,

  input  logic                               iss_valid,
  output logic                               iss_ready,

  input  logic                               hold_valid,
  input  logic [5:0]                         hold_op,
  input  logic [2:0]                         hold_warp,
  input  logic [3:0][7:0]                    hold_warp_copy,
  input  logic [3:0]                         hold_rd,
  input  logic [3:0]                         hold_ra,
  input  logic [3:0]                         hold_rb,
  input  logic [3:0]                         hold_rc,
  input  logic [31:0]                        hold_imm,
  input  logic [1:0]                         dec_nsrc,
  input  logic                               dec_mem,
  input  logic                               dec_ld,
  input  logic                               dec_bra,
  input  logic                               dec_empty,
  output logic                               hold_done,

  input  logic                               ilk_dep,
  input  logic                               ilk_dep_next,
  input  logic                               lt_full,
  input  logic                               lt_full_next,
  input  logic [2:0]                         alloc_entry,
  output logic                               alloc,
  output logic [31:0]                        alloc_mask,

  input  logic [7:0][31:0]                   top_next,
  input  logic [7:0][31:0]                   ten_next,

  input  logic                               force_req,
  output logic                               force_ack,
  input  logic                               cr_return,

  output logic                               grp_slot,
  output logic                               grp_group,
  output logic [5:0]                         grp_op,
  output logic [2:0]                         grp_warp,
  output logic [3:0]                         grp_rd,
  output logic [31:0]                        grp_imm,
  output logic [31:0]                        grp_tmask,
  output logic [31:0]                        grp_amask,
  output logic                               grp_last,
  output logic                               grp_trail,
  output logic [2:0]                         grp_entry,

  output logic [PIPES-1:0][SLICE_PAIRS-1:0]  cl_read,
  output logic [PIPES-1:0][6:0]              cl_row_a,
  output logic [PIPES-1:0][6:0]              cl_row_b,
  output logic [PIPES-1:0][6:0]              cl_row_c,
  output logic [PIPES-1:0][1:0]              cl_nsrc,
  output logic [PIPES-1:0]                   cl_pvalid,
  output logic [PIPES-1:0][4:0]              cl_tid,
  output logic [PIPES-1:0][5:0]              cl_op,
  output logic [PIPES-1:0][2:0]              cl_warp,
  output logic [PIPES-1:0][3:0]              cl_rd,
  output logic [PIPES-1:0][31:0]             cl_imm,
  output logic [PIPES-1:0][2:0]              cl_entry,

  output logic [7:0]                         ten_block,
  output logic                               sel_busy,
  output logic                               ev_instr,
  output logic                               ev_group,
  output logic                               ev_empty,
  output logic                               ev_busy,
  output logic                               ev_credit,
  output logic                               ev_hold
);

  localparam int COUNT = PIPES + 1;
  localparam int COLUMNS = 8 / PIPES;

  typedef logic [COUNT-1:0] count_t;

  // saturating sum of two thread counts in thermometer code (bit j is "at least j + 1")
  function automatic count_t count_add(input count_t a, input count_t b);
    count_t sum;
    for (int j = 0; j < COUNT; j++) begin
      sum[j] = a[j] | b[j];
      for (int i = 0; i < j; i++) begin
        sum[j] = sum[j] | (a[i] & b[j-i-1]);
      end
    end
    return sum;
  endfunction

  // thread counts of the pending pairs before each pair (index 0 to 15) and in all (index 16)
  function automatic logic [16:0][COUNT-1:0] pair_prefix(input logic [15:0] pend, input logic [15:0] dbl);
    logic [15:0][COUNT-1:0] span;
    logic [15:0][COUNT-1:0] wider;
    logic [16:0][COUNT-1:0] result;
    for (int p = 0; p < 16; p++) begin
      span[p] = COUNT'({dbl[p], pend[p]});
    end
    for (int d = 1; d < 16; d = d * 2) begin
      for (int p = 0; p < 16; p++) begin
        wider[p] = (p >= d) ? count_add(span[p-d], span[p]) : span[p];
      end
      span = wider;
    end
    result[0] = '0;
    for (int p = 1; p <= 16; p++) begin
      result[p] = span[p-1];
    end
    return result;
  endfunction

  // total thread count, saturating above two groups
  typedef logic [2*PIPES:0] total_t;

  function automatic total_t total_add(input total_t a, input total_t b);
    total_t sum;
    for (int j = 0; j <= 2 * PIPES; j++) begin
      sum[j] = a[j] | b[j];
      for (int i = 0; i < j; i++) begin
        sum[j] = sum[j] | (a[i] & b[j-i-1]);
      end
    end
    return sum;
  endfunction

  function automatic total_t pair_total(input logic [15:0] pend, input logic [15:0] dbl);
    total_t part [16];
    for (int p = 0; p < 16; p++) begin
      part[p] = total_t'({dbl[p], pend[p]});
    end
    for (int d = 1; d < 16; d = d * 2) begin
      for (int p = 0; p < 16; p += 2 * d) begin
        part[p] = total_add(part[p], part[p+d]);
      end
    end
    return part[0];
  endfunction

  // greedy whole-pair group: pending pairs in order while the threads number at most PIPES
  function automatic logic [15:0] group_of(input logic [16:0][COUNT-1:0] prior, input logic [15:0] pend,
                                           input logic [15:0] dbl);
    logic [15:0] pairs;
    for (int p = 0; p < 16; p++) begin
      pairs[p] = pend[p] & ~prior[p][PIPES-1] & ~(dbl[p] & prior[p][PIPES-2]);
    end
    return pairs;
  endfunction

  function automatic logic count_is(input count_t count, input int n);
    return ((n == 0) | count[n == 0 ? 0 : n-1]) & ~count[n];
  endfunction

  function automatic logic [31:0] pair_threads(input logic [15:0] pairs);
    logic [31:0] threads;
    for (int t = 0; t < 32; t++) begin
      threads[t] = pairs[(t % 8) + 8 * (t / 16)];
    end
    return threads;
  endfunction

  function automatic logic [15:0] pair_any(input logic [31:0] mask);
    logic [15:0] pairs;
    for (int p = 0; p < 16; p++) begin
      pairs[p] = mask[(p % 8) + 16 * (p / 8)] | mask[(p % 8) + 16 * (p / 8) + 8];
    end
    return pairs;
  endfunction

  function automatic logic [15:0] pair_both(input logic [31:0] mask);
    logic [15:0] pairs;
    for (int p = 0; p < 16; p++) begin
      pairs[p] = mask[(p % 8) + 16 * (p / 8)] & mask[(p % 8) + 16 * (p / 8) + 8];
    end
    return pairs;
  endfunction

  // pairs of the held instruction's warp, picked by a one-hot copy of its warp field
  function automatic logic [15:0] pick_pairs(input logic [7:0][15:0] values, input logic [7:0] select);
    logic [15:0] pairs;
    pairs = '0;
    for (int w = 0; w < 8; w++) begin
      pairs = pairs | ({16{select[w]}} & values[w]);
    end
    return pairs;
  endfunction

  // per-warp first group, from the stack top and thread enables of the cycle before
  logic [7:0][31:0] warp_amask;
  logic [7:0][15:0] warp_first;
  logic [7:0][15:0] warp_first_dbl;
  logic [7:0][15:0] warp_rest;
  logic [7:0][15:0] warp_rest_dbl;
  logic [7:0]       warp_none;
  logic [7:0]       warp_solo;
  logic [7:0]       warp_fits;

  for (genvar w = 0; w < 8; w++) begin : g_warp
    logic [31:0]             mask;
    logic [15:0]             pend;
    logic [15:0]             dbl;
    logic [16:0][COUNT-1:0] prior;
    logic [15:0]             first;
    total_t                  total;
    logic                    full;

    // the active mask in a copy of its own, loaded at the edges that load the stack top and thread enables
    always_ff @(posedge clk) begin
      mask <= top_next[w] & ten_next[w];
    end

    assign pend  = pair_any(mask);
    assign dbl   = pair_both(mask);
    assign prior = pair_prefix(pend, dbl);
    assign first = group_of(prior, pend, dbl);
    assign total = pair_total(pend, dbl);

    // the first group holds exactly PIPES threads when some pair ends at that count
    always_comb begin
      full = 1'b0;
      for (int p = 0; p < 16; p++) begin
        full = full | (pend[p] & (dbl[p] ? count_is(prior[p], PIPES - 2) : count_is(prior[p], PIPES - 1)));
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        warp_amask[w]     <= '1;
        warp_first[w]     <= 16'h0003 >> (4 - PIPES) / 2;
        warp_first_dbl[w] <= 16'h0003 >> (4 - PIPES) / 2;
        warp_rest[w]      <= ~(16'h0003 >> (4 - PIPES) / 2);
        warp_rest_dbl[w]  <= ~(16'h0003 >> (4 - PIPES) / 2);
        warp_none[w]      <= 1'b0;
        warp_solo[w]      <= 1'b0;
        warp_fits[w]      <= 1'b0;
      end else begin
        warp_amask[w]     <= mask;
        warp_first[w]     <= first;
        warp_first_dbl[w] <= dbl & first;
        warp_rest[w]      <= pend & ~first;
        warp_rest_dbl[w]  <= dbl & ~first;
        warp_none[w]      <= ~|pend;
        warp_solo[w]      <= ~total[PIPES];
        warp_fits[w]      <= ~total[2*PIPES] & (~total[2*PIPES-1] | full);
      end
    end
  end

  // selector state
  logic              fresh;
  logic              fresh_copy;
  logic              started;
  logic              trail_next;
  logic [15:0]       cur_pairs;
  logic [15:0]       cur_dbl;
  logic [15:0]       rest_pairs;
  logic              cur_last;
  logic              rest_fits;
  logic              none;
  logic [31:0]       amask;
  logic [2:0]        entry;
  logic [15:0]       busy;
  logic [15:0]       busy_long;
  logic [4:0]        credits;
  logic              credit_one;
  logic              credit_two;
  logic              force_pending;

  // slot of the held instruction
  logic              first;
  logic              sel_none;
  logic [15:0]       sel_first;
  logic [15:0]       sel_first_dbl;
  logic [15:0]       sel_rest;
  logic [15:0]       sel_rest_dbl;
  logic              sel_solo;
  logic              sel_fits;
  logic [31:0]       sel_amask;
  logic              slot_group;
  logic [15:0]       slot_pairs;
  logic [15:0]       slot_dbl;
  logic              slot_none;
  logic              slot_solo;
  logic              slot_result;
  logic              slot_trail;
  logic              slot_last;
  logic [31:0]       slot_amask;
  logic [31:0]       slot_tmask;
  logic              interlock;
  logic              interlock_next;
  logic              busy_hit;
  logic              credit_wait;
  logic              stall;
  logic              decide;
  logic              forced;
  logic              own;
  logic              own_group;
  logic              last_decided;
  logic              accept;

  // successor group, formed while this one is decided
  logic [15:0]       src_pairs;
  logic [15:0]       src_dbl;
  logic [16:0][COUNT-1:0] src_prior;
  total_t            src_total;
  logic [15:0]       next_pairs;
  logic              next_full;
  logic              src_fits;

  // readiness of the next cycle
  logic              force_next;
  logic              ready_after_own;
  logic              ready_after_wait;
  logic              ready_next;

  assign first         = ~started;
  assign sel_none      = |(warp_none & hold_warp_copy[0]);
  assign sel_first     = pick_pairs(warp_first, hold_warp_copy[0]);
  assign sel_first_dbl = pick_pairs(warp_first_dbl, hold_warp_copy[1]);
  assign sel_rest      = pick_pairs(warp_rest, hold_warp_copy[2]);
  assign sel_rest_dbl  = pick_pairs(warp_rest_dbl, hold_warp_copy[3]);
  assign sel_solo      = |(warp_solo & hold_warp_copy[0]);
  assign sel_fits      = |(warp_fits & hold_warp_copy[0]);
  assign sel_amask     = warp_amask[hold_warp];

  // the per-warp selects serve the first cycle in the holding register, the registers below all later ones
  assign slot_pairs  = fresh ? sel_first : cur_pairs;
  assign slot_dbl    = fresh ? sel_first_dbl : cur_dbl;
  assign slot_amask  = fresh ? sel_amask : amask;
  assign slot_none   = fresh ? sel_none : none;
  assign slot_solo   = fresh ? sel_solo : cur_last;
  assign slot_tmask  = slot_amask & pair_threads(slot_pairs);

  assign slot_trail  = started & trail_next;
  assign slot_group  = first ? ~(dec_empty | slot_none) : ~trail_next;
  // the slot that returns a branch, join or vote mask
  assign slot_result = first ? (dec_empty | slot_none | slot_solo) : (~trail_next & cur_last);
  assign slot_last   = (slot_result & ~dec_bra) | slot_trail;

  assign interlock      = ilk_dep | (dec_ld & ~slot_none & lt_full);
  assign interlock_next = ilk_dep_next | (dec_ld & ~slot_none & lt_full_next);
  assign busy_hit       = |(slot_pairs & busy);
  assign credit_wait    = dec_mem & ~credit_one;

  // decision
  assign stall        = (first & interlock) | (slot_group & (busy_hit | credit_wait));
  assign decide       = hold_valid & ~stall;
  assign forced       = decide & force_pending;
  assign own          = decide & ~force_pending;
  assign own_group    = own & slot_group;
  assign last_decided = own & slot_last;

  assign hold_done  = last_decided;
  assign alloc      = own_group & first & dec_ld;
  assign alloc_mask = slot_amask;
  assign accept     = iss_valid & iss_ready;

  // successor group and whether the pairs after it fit in one more group
  assign src_pairs  = fresh_copy ? sel_rest : rest_pairs;
  assign src_dbl    = fresh_copy ? sel_rest_dbl : (rest_pairs & pair_both(amask));
  assign src_prior  = pair_prefix(src_pairs, src_dbl);
  assign src_total  = pair_total(src_pairs, src_dbl);
  assign next_pairs = group_of(src_prior, src_pairs, src_dbl);
  assign src_fits   = fresh ? sel_fits : rest_fits;

  always_comb begin
    next_full = 1'b0;
    for (int p = 0; p < 16; p++) begin
      next_full = next_full
                | (src_pairs[p] & (src_dbl[p] ? count_is(src_prior[p], PIPES - 2) : count_is(src_prior[p], PIPES - 1)));
    end
  end

  // fresh_copy takes the successor-group selects, to keep their fan-out off the decision
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh      <= 1'b0;
      fresh_copy <= 1'b0;
    end else begin
      fresh      <= accept;
      fresh_copy <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started    <= 1'b0;
      trail_next <= 1'b0;
    end else if (last_decided | ~hold_valid) begin
      started    <= 1'b0;
      trail_next <= 1'b0;
    end else if (own) begin
      started    <= 1'b1;
      trail_next <= slot_result & dec_bra;
    end
  end

  // the pairs of the instruction, kept from its first cycle in the holding register on
  always_ff @(posedge clk) begin
    if (own_group & ~slot_result) begin
      cur_pairs  <= next_pairs;
      cur_dbl    <= next_pairs & src_dbl;
      rest_pairs <= src_pairs & ~next_pairs;
      cur_last   <= src_fits;
      rest_fits  <= ~src_total[2*PIPES] & (~src_total[2*PIPES-1] | next_full);
    end else if (fresh) begin
      cur_pairs  <= sel_first;
      cur_dbl    <= sel_first_dbl;
      rest_pairs <= sel_rest;
      cur_last   <= sel_solo;
      rest_fits  <= sel_fits;
    end
  end

  always_ff @(posedge clk) begin
    if (fresh) begin
      amask <= sel_amask;
      none  <= sel_none;
    end
  end

  always_ff @(posedge clk) begin
    if (own & first) begin
      entry <= alloc_entry;
    end
  end

  // macro busy counters: busy while at least one more source read follows, long while two follow
  for (genvar m = 0; m < 16; m++) begin : g_macro
    logic take;

    assign take = own_group & slot_pairs[m];

    always_ff @(posedge clk) begin
      if (rst) begin
        busy[m]      <= 1'b0;
        busy_long[m] <= 1'b0;
      end else begin
        busy[m]      <= (take & dec_nsrc[1]) | busy_long[m];
        busy_long[m] <= take & (dec_nsrc == 2'd3);
      end
    end
  end

  // memory-queue credits
  logic       credit_take;
  logic [4:0] credits_kept;
  logic [4:0] credits_taken;

  assign credit_take   = own_group & dec_mem;
  assign credits_kept  = credits + 5'(cr_return);
  assign credits_taken = cr_return ? credits : credits - 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits    <= 5'd16;
      credit_one <= 1'b1;
      credit_two <= 1'b1;
    end else if (credit_take) begin
      credits    <= credits_taken;
      credit_one <= credit_two | cr_return;
      credit_two <= (credits_taken >= 5'd2);
    end else begin
      credits    <= credits_kept;
      credit_one <= credit_one | cr_return;
      credit_two <= (credits_kept >= 5'd2);
    end
  end

  // forced empty slots: the request stays high for two cycles after the slot that served it
  always_ff @(posedge clk) begin
    if (rst) begin
      force_pending <= 1'b0;
      force_ack     <= 1'b0;
    end else begin
      force_pending <= force_req & ~forced & ~force_ack;
      force_ack     <= forced;
    end
  end

  // iss_ready for the next cycle
  assign force_next = force_req & ~forced & ~force_ack;

  assign ready_after_own = (slot_result & dec_bra)
                         | (src_fits & ~dec_bra & ~|(src_pairs & busy_long)
                         & ~(dec_mem & ~(credit_two | cr_return)));

  assign ready_after_wait = slot_last
                          & ~(first & interlock_next)
                          & ~(slot_group & (|(slot_pairs & busy_long) | (dec_mem & ~(credit_one | cr_return))));

  // selected by stall rather than by the decision, to keep the decision's fan-out to the enables off this path
  assign ready_next = ~accept
                    & (~hold_valid
                    | (stall ? (~force_next & ready_after_wait)
                             : (force_pending ? ready_after_wait : (slot_last | (~force_next & ready_after_own)))));

  always_ff @(posedge clk) begin
    iss_ready <= rst_n & core_run & ready_next;
  end

  // group register
  logic [3:0]             grp_ra;
  logic [3:0]             grp_rb;
  logic [3:0]             grp_rc;
  logic [1:0]             grp_nsrc;
  logic [15:0]            grp_pairs;
  logic [16:0][COUNT-1:0] slot_place;
  logic [15:0][PIPES-1:0] grp_place;

  // position of each pair's first thread within the group
  assign slot_place = pair_prefix(slot_pairs, slot_dbl);

  always_ff @(posedge clk) begin
    if (rst) begin
      grp_slot  <= 1'b0;
      grp_group <= 1'b0;
      grp_pairs <= '0;
      grp_tmask <= '0;
      grp_last  <= 1'b0;
      grp_trail <= 1'b0;
    end else begin
      grp_slot  <= decide;
      grp_group <= own_group;
      grp_pairs <= own_group ? slot_pairs : '0;
      grp_tmask <= own_group ? slot_tmask : '0;
      grp_last  <= own & slot_result;
      grp_trail <= own & slot_trail;
    end
  end

  // data of the slot, qualified by grp_slot and grp_group
  always_ff @(posedge clk) begin
    grp_op    <= hold_op;
    grp_warp  <= hold_warp;
    grp_rd    <= hold_rd;
    grp_ra    <= hold_ra;
    grp_rb    <= hold_rb;
    grp_rc    <= hold_rc;
    grp_nsrc  <= dec_nsrc;
    grp_imm   <= hold_imm;
    grp_amask <= slot_amask;
    grp_entry <= dec_ld ? (first ? alloc_entry : entry) : 3'd0;
    for (int p = 0; p < 16; p++) begin
      grp_place[p] <= slot_place[p][PIPES-1:0];
    end
  end

  // thread of each pipe: the k-th active thread of the group in pair order, lower thread first
  logic [15:0]           tid_lo;
  logic [15:0]           tid_hi;
  logic [PIPES-1:0][4:0] pipe_tid;
  logic [PIPES-1:0]      pipe_valid;

  assign tid_lo = pair_any(grp_tmask & 32'h00ff00ff);
  assign tid_hi = pair_any(grp_tmask & 32'hff00ff00);

  always_comb begin
    for (int k = 0; k < PIPES; k++) begin
      pipe_tid[k]   = 5'd0;
      pipe_valid[k] = 1'b0;
      for (int p = 0; p < 16; p++) begin
        logic at_k;
        logic below_k;
        logic lo_here;
        logic hi_here;
        at_k    = ((k == 0) | grp_place[p][k == 0 ? 0 : k-1]) & ((k == PIPES - 1) | ~grp_place[p][k]);
        below_k = (k > 0) & ((k < 2) | grp_place[p][k < 2 ? 0 : k-2]) & ~grp_place[p][k == 0 ? 0 : k-1];
        lo_here = tid_lo[p] & at_k;
        hi_here = tid_hi[p] & (tid_lo[p] ? below_k : at_k);
        pipe_valid[k] = pipe_valid[k] | lo_here | hi_here;
        pipe_tid[k]   = pipe_tid[k]
                      | ({5{lo_here}} & 5'((p % 8) + 16 * (p / 8)))
                      | ({5{hi_here}} & 5'((p % 8) + 16 * (p / 8) + 8));
      end
    end
  end

  // broadcast clones, one per slice
  logic clone_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      clone_slot <= 1'b0;
    end else begin
      clone_slot <= grp_slot;
    end
  end

  for (genvar k = 0; k < PIPES; k++) begin : g_slice
    logic [SLICE_PAIRS-1:0] slice_read;

    for (genvar j = 0; j < SLICE_PAIRS; j++) begin : g_pair
      assign slice_read[j] = grp_pairs[8 * (j / COLUMNS) + COLUMNS * k + (j % COLUMNS)] & (grp_nsrc != 2'd0);
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        cl_read[k]   <= '0;
        cl_pvalid[k] <= 1'b0;
      end else begin
        cl_read[k]   <= slice_read;
        cl_pvalid[k] <= pipe_valid[k];
      end
    end

    always_ff @(posedge clk) begin
      cl_row_a[k] <= {grp_warp, grp_ra};
      cl_row_b[k] <= {grp_warp, grp_rb};
      cl_row_c[k] <= {grp_warp, grp_rc};
      cl_nsrc[k]  <= grp_nsrc;
      cl_tid[k]   <= pipe_tid[k];
      cl_op[k]    <= grp_op;
      cl_warp[k]  <= grp_warp;
      cl_rd[k]    <= grp_rd;
      cl_imm[k]   <= grp_imm;
      cl_entry[k] <= grp_entry;
    end
  end

  assign sel_busy = grp_slot | clone_slot;

  // thread enables stay as they are while an instruction of the warp waits for its first decision,
  // and at an edge that completes an issue handshake, so that iss_ready can be predicted from registers
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      ten_block[w] = accept | (hold_valid & first & (hold_warp == 3'(w)));
    end
  end

  // events, one cycle late
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_instr  <= 1'b0;
      ev_group  <= 1'b0;
      ev_empty  <= 1'b0;
      ev_busy   <= 1'b0;
      ev_credit <= 1'b0;
      ev_hold   <= 1'b0;
    end else begin
      ev_instr  <= accept;
      ev_group  <= own_group;
      ev_empty  <= decide & ~own_group;
      ev_busy   <= hold_valid & started & slot_group & busy_hit;
      ev_credit <= hold_valid & ~(first & interlock) & slot_group & ~busy_hit & credit_wait;
      ev_hold   <= hold_valid & first & interlock;
    end
  end

  // rules of the dispatch
  never_busy: assert property (@(posedge clk) disable iff (rst) own_group |-> ~|(slot_pairs & busy));
  credit_free: assert property (@(posedge clk) disable iff (rst) credit_take |-> (credits != 5'd0));
  credit_bound: assert property (@(posedge clk) disable iff (rst) credits <= 5'd16);
  credit_flags: assert property (@(posedge clk) disable iff (rst)
                                (credit_one == (credits >= 5'd1)) && (credit_two == (credits >= 5'd2)));
  ready_exact: assert property (@(posedge clk) disable iff (rst)
                                (rst_n & core_run & ~accept) |=> (iss_ready == (~hold_valid | last_decided)));
  ready_after_handshake: assert property (@(posedge clk) disable iff (rst) accept |=> ~iss_ready);

endmodule
