package vl_model_pkg;

  localparam int PIPES = 4;
  localparam int WARPS = 8;
  localparam int THREADS = 32;
  localparam int REGS = 16;
  localparam int PAIRS = 16;
  localparam int CREDITS = 16;
  localparam int LOAD_ENTRIES = 8;
  localparam int STACK_ENTRIES = 8;
  localparam int WRITE_DELAY = 12;
  localparam int MASK_DELAY = 13;
  localparam int BEAT_DELAY = 13;
  localparam int CREDIT_DELAY = 2;
  localparam int FORCE_WAIT = 16;
  localparam int RETURN_START = 3;
  localparam bit [31:0] QNAN = 32'h7FC00000;
  localparam bit [31:0] ID_VALUE = 32'h564C0000 + PIPES;

  localparam bit [5:0] OP_ADD = 6'h00;
  localparam bit [5:0] OP_SUB = 6'h01;
  localparam bit [5:0] OP_AND = 6'h02;
  localparam bit [5:0] OP_OR = 6'h03;
  localparam bit [5:0] OP_XOR = 6'h04;
  localparam bit [5:0] OP_SLL = 6'h05;
  localparam bit [5:0] OP_SRL = 6'h06;
  localparam bit [5:0] OP_SRA = 6'h07;
  localparam bit [5:0] OP_SLT = 6'h08;
  localparam bit [5:0] OP_SLTU = 6'h09;
  localparam bit [5:0] OP_SEQ = 6'h0A;
  localparam bit [5:0] OP_ADDI = 6'h10;
  localparam bit [5:0] OP_ANDI = 6'h12;
  localparam bit [5:0] OP_XORI = 6'h14;
  localparam bit [5:0] OP_SLLI = 6'h15;
  localparam bit [5:0] OP_SRAI = 6'h17;
  localparam bit [5:0] OP_SEQI = 6'h1A;
  localparam bit [5:0] OP_LI = 6'h1C;
  localparam bit [5:0] OP_TID = 6'h1D;
  localparam bit [5:0] OP_FMA = 6'h20;
  localparam bit [5:0] OP_FMS = 6'h21;
  localparam bit [5:0] OP_FNMA = 6'h22;
  localparam bit [5:0] OP_FNMS = 6'h23;
  localparam bit [5:0] OP_FMUL = 6'h24;
  localparam bit [5:0] OP_FADD = 6'h25;
  localparam bit [5:0] OP_FSUB = 6'h26;
  localparam bit [5:0] OP_LD = 6'h30;
  localparam bit [5:0] OP_ST = 6'h31;
  localparam bit [5:0] OP_BRA = 6'h38;
  localparam bit [5:0] OP_JOIN = 6'h39;
  localparam bit [5:0] OP_VOTE = 6'h3A;

  localparam bit [11:0] A_ID = 12'h000;
  localparam bit [11:0] A_STATUS = 12'h004;
  localparam bit [11:0] A_TEN = 12'h010;
  localparam bit [11:0] A_DEPTH = 12'h040;
  localparam bit [11:0] A_CNT = 12'h080;

  localparam int CNT_INSTR = 0;
  localparam int CNT_GROUP = 1;
  localparam int CNT_EMPTY = 2;
  localparam int CNT_BUSY = 3;
  localparam int CNT_CREDIT = 4;
  localparam int CNT_HOLD = 5;
  localparam int CNT_BEAT = 6;
  localparam int CNT_CYCLE = 7;

  // operation table

  function automatic bit op_int_reg(bit [5:0] op);
    return op <= 6'h0A;
  endfunction

  function automatic bit op_int_imm(bit [5:0] op);
    return op >= 6'h10 && op <= 6'h1A;
  endfunction

  function automatic bit op_float(bit [5:0] op);
    return op >= 6'h20 && op <= 6'h26;
  endfunction

  function automatic bit op_mem(bit [5:0] op);
    return op == OP_LD || op == OP_ST;
  endfunction

  function automatic bit op_defined(bit [5:0] op);
    return op_int_reg(op) || op_int_imm(op) || op == OP_LI || op == OP_TID || op_float(op) ||
           op_mem(op) || op == OP_BRA || op == OP_JOIN || op == OP_VOTE;
  endfunction

  function automatic int op_sources(bit [5:0] op);
    if (op_int_reg(op)) return 2;
    if (op_int_imm(op)) return 1;
    if (op >= OP_FMA && op <= OP_FNMS) return 3;
    if (op >= OP_FMUL && op <= OP_FSUB) return 2;
    case (op)
      OP_LD: return 1;
      OP_ST: return 2;
      OP_BRA: return 1;
      OP_VOTE: return 1;
      default: return 0;
    endcase
  endfunction

  // fixed-latency register write
  function automatic bit op_writes(bit [5:0] op);
    return op_int_reg(op) || op_int_imm(op) || op == OP_LI || op == OP_TID || op_float(op);
  endfunction

  function automatic bit [63:0] encode(bit [5:0] op, int warp, int rd, int ra, int rb, int rc, bit [31:0] imm);
    bit [63:0] word = 0;
    word = '0;
    word[5:0] = op;
    word[8:6] = 3'(warp);
    word[12:9] = 4'(rd);
    word[16:13] = 4'(ra);
    word[20:17] = 4'(rb);
    word[24:21] = 4'(rc);
    word[63:32] = imm;
    return word;
  endfunction

  // register reads and writes of an instruction, bit r for register r
  function automatic bit [15:0] regs_read(bit [63:0] word);
    bit [15:0] set = 0;
    int n = 0;
    set = '0;
    n = op_sources(word[5:0]);
    if (n >= 1) set[word[16:13]] = 1'b1;
    if (n >= 2) set[word[20:17]] = 1'b1;
    if (n >= 3) set[word[24:21]] = 1'b1;
    return set;
  endfunction

  function automatic bit [15:0] regs_written(bit [63:0] word);
    bit [15:0] set = 0;
    set = '0;
    if (op_writes(word[5:0]) || word[5:0] == OP_LD) set[word[12:9]] = 1'b1;
    return set;
  endfunction

  // register file pairs

  function automatic int pair_low(int p);
    return (p % 8) + 16 * (p / 8);
  endfunction

  function automatic int pair_of(int t);
    return (t % 8) + 8 * (t / 16);
  endfunction

  function automatic bit [31:0] pair_threads(int p);
    bit [31:0] m = 0;
    m = '0;
    m[pair_low(p)] = 1'b1;
    m[pair_low(p) + 8] = 1'b1;
    return m;
  endfunction

  function automatic bit [15:0] pairs_of(bit [31:0] m);
    bit [15:0] set = 0;
    set = '0;
    for (int t = 0; t < THREADS; t++)
      if (m[t]) set[pair_of(t)] = 1'b1;
    return set;
  endfunction

  // groups of whole pairs, at most PIPES threads each
  function automatic void form_groups(bit [31:0] m, ref bit [31:0] groups[$]);
    bit [31:0] g = 0;
    int count = 0;
    groups.delete();
    g = '0;
    count = 0;
    for (int p = 0; p < PAIRS; p++) begin
      bit [31:0] pm;
      int k;
      pm = m & pair_threads(p);
      k = $countones(pm);
      if (k == 0) continue;
      if (count + k > PIPES) begin
        groups.push_back(g);
        g = '0;
        count = 0;
      end
      g |= pm;
      count += k;
    end
    if (count > 0) groups.push_back(g);
  endfunction

  // threads of a group in pipe order
  function automatic void group_threads(bit [31:0] g, ref int threads[$]);
    threads.delete();
    for (int p = 0; p < PAIRS; p++) begin
      if (g[pair_low(p)]) threads.push_back(pair_low(p));
      if (g[pair_low(p) + 8]) threads.push_back(pair_low(p) + 8);
    end
  endfunction

  // integer unit

  function automatic bit [31:0] alu(bit [5:0] op, bit [31:0] a, bit [31:0] b, bit [31:0] imm, int tid);
    bit [31:0] y = 0;
    if (op == OP_LI) return imm;
    if (op == OP_TID) return 32'(tid) + imm;
    y = op_int_imm(op) ? imm : b;
    case (op[3:0])
      4'h0: return a + y;
      4'h1: return a - y;
      4'h2: return a & y;
      4'h3: return a | y;
      4'h4: return a ^ y;
      4'h5: return a << y[4:0];
      4'h6: return a >> y[4:0];
      4'h7: return 32'($signed(a) >>> y[4:0]);
      4'h8: return {31'b0, $signed(a) < $signed(y)};
      4'h9: return {31'b0, a < y};
      4'hA: return {31'b0, a == y};
      default: return 32'hx;
    endcase
  endfunction

  // binary32 fused multiply-add with exact wide integers

  localparam int WIDE = 512;

  function automatic bit [31:0] fp_round(bit sign, bit [WIDE-1:0] mag, int e);
    int msb = 0;
    int lsb_e = 0;
    int shift = 0;
    int biased = 0;
    bit [WIDE-1:0] m = 0;
    bit guard = 0;
    bit sticky = 0;
    msb = WIDE - 1;
    while (msb > 0 && !mag[msb]) msb--;
    lsb_e = msb + e - 23;
    if (lsb_e < -149) lsb_e = -149;
    shift = lsb_e - e;
    guard = 1'b0;
    sticky = 1'b0;
    if (shift <= 0) begin
      m = mag << (-shift);
    end else begin
      m = mag >> shift;
      guard = mag[shift-1];
      if (shift >= 2) sticky = |(mag & ((WIDE'(1) << (shift - 1)) - WIDE'(1)));
    end
    if (guard && (sticky || m[0])) m = m + WIDE'(1);
    if (m[24]) begin
      m = m >> 1;
      lsb_e++;
    end
    if (m[23]) begin
      biased = lsb_e + 23 + 127;
      if (biased >= 255) return {sign, 8'hFF, 23'h0};
      return {sign, 8'(biased), m[22:0]};
    end
    return {sign, 8'h00, m[22:0]};
  endfunction

  // a * b * (neg_product ? -1 : 1) + c * (neg_addend ? -1 : 1), one rounding
  function automatic bit [31:0] fma32(bit [31:0] a, bit [31:0] b, bit [31:0] c, bit neg_product, bit neg_addend);
    bit sp = 0;
    bit sc = 0;
    bit a_nan, b_nan, c_nan, a_inf, b_inf, c_inf, a_zero, b_zero;
    bit [23:0] ma, mb, mc;
    int xa, xb, xc, xp, emin;
    bit [47:0] mp = 0;
    bit [WIDE-1:0] pw, cw, sum;
    bit ss = 0;
    sp = a[31] ^ b[31] ^ neg_product;
    sc = c[31] ^ neg_addend;
    a_nan = a[30:23] == 8'hFF && a[22:0] != 0;
    b_nan = b[30:23] == 8'hFF && b[22:0] != 0;
    c_nan = c[30:23] == 8'hFF && c[22:0] != 0;
    a_inf = a[30:23] == 8'hFF && a[22:0] == 0;
    b_inf = b[30:23] == 8'hFF && b[22:0] == 0;
    c_inf = c[30:23] == 8'hFF && c[22:0] == 0;
    a_zero = a[30:0] == 0;
    b_zero = b[30:0] == 0;
    if (a_nan || b_nan || c_nan) return QNAN;
    if ((a_inf && b_zero) || (b_inf && a_zero)) return QNAN;
    if ((a_inf || b_inf) && c_inf && sp != sc) return QNAN;
    if (a_inf || b_inf) return {sp, 8'hFF, 23'h0};
    if (c_inf) return {sc, 8'hFF, 23'h0};
    ma = {a[30:23] != 0, a[22:0]};
    mb = {b[30:23] != 0, b[22:0]};
    mc = {c[30:23] != 0, c[22:0]};
    xa = (a[30:23] == 0) ? 1 : int'(a[30:23]);
    xb = (b[30:23] == 0) ? 1 : int'(b[30:23]);
    xc = ((c[30:23] == 0) ? 1 : int'(c[30:23])) - 150;
    xp = xa + xb - 300;
    mp = 48'(ma) * 48'(mb);
    if (mp == 0 && mc == 0) return {sp & sc, 31'h0};
    if (mp == 0) return {sc, c[30:0]};
    if (mc == 0) return fp_round(sp, WIDE'(mp), xp);
    emin = (xp < xc) ? xp : xc;
    pw = WIDE'(mp) << (xp - emin);
    cw = WIDE'(mc) << (xc - emin);
    if (sp == sc) begin
      sum = pw + cw;
      ss = sp;
    end else if (pw >= cw) begin
      sum = pw - cw;
      ss = sp;
    end else begin
      sum = cw - pw;
      ss = sc;
    end
    if (sum == 0) return 32'h0;
    return fp_round(ss, sum, emin);
  endfunction

  function automatic bit [31:0] fpu(bit [5:0] op, bit [31:0] a, bit [31:0] b, bit [31:0] c);
    case (op)
      OP_FMA: return fma32(a, b, c, 1'b0, 1'b0);
      OP_FMS: return fma32(a, b, c, 1'b0, 1'b1);
      OP_FNMA: return fma32(a, b, c, 1'b1, 1'b0);
      OP_FNMS: return fma32(a, b, c, 1'b1, 1'b1);
      OP_FMUL: return fma32(a, b, 32'h80000000, 1'b0, 1'b0);
      OP_FADD: return fma32(a, 32'h3F800000, b, 1'b0, 1'b0);
      OP_FSUB: return fma32(a, 32'h3F800000, b, 1'b0, 1'b1);
      default: return 32'hx;
    endcase
  endfunction

  function automatic bit [31:0] execute(bit [5:0] op, bit [31:0] a, bit [31:0] b, bit [31:0] c, bit [31:0] imm, int tid);
    if (op_float(op)) return fpu(op, a, b, c);
    return alu(op, a, b, imm, tid);
  endfunction

  // dispatch model

  typedef enum int {SLOT_GROUP, SLOT_EMPTY, SLOT_TRAIL} slot_kind_e;
  typedef enum int {DEC_NONE, DEC_SLOT, DEC_FORCED, DEC_EXTRA} decision_e;
  typedef enum int {WAIT_NONE, WAIT_HOLD, WAIT_BUSY, WAIT_CREDIT} wait_e;

  class vl_load;
    int id = 0;
    int warp = 0;
    int rd = 0;
    bit [31:0] outstanding = 0;
    int entry = -1;
    longint clear_at = -1;
    longint alloc_at = 0;
  endclass

  class vl_instr;
    int id = 0;
    bit [63:0] word = 0;
    bit [5:0] op = 0;
    int warp = 0;
    int rd = 0;
    int ra = 0;
    int rb = 0;
    int rc = 0;
    bit [31:0] imm = 0;
    longint accept_at = 0;
    bit started = 0;
    bit [31:0] active = 0;
    slot_kind_e kinds[$];
    bit [31:0] masks[$];
    int next_slot = 0;
    int mask_slot = -1;
    bit [31:0] taken = 0;
    bit [31:0] taken_unknown = 0;
    longint first_at = -1;
    longint last_at = -1;
    longint mask_at = -1;
    longint decided[$];
    vl_load load;

    function new(int id, bit [63:0] word, longint accept_at);
      this.id = id;
      this.word = word;
      this.op = word[5:0];
      this.warp = int'(word[8:6]);
      this.rd = int'(word[12:9]);
      this.ra = int'(word[16:13]);
      this.rb = int'(word[20:17]);
      this.rc = int'(word[24:21]);
      this.imm = word[63:32];
      this.accept_at = accept_at;
    endfunction

    function void plan(bit [31:0] m);
      bit [31:0] groups[$];
      kinds.delete();
      masks.delete();
      if (!op_defined(op) || op == OP_JOIN || m == 0) begin
        kinds.push_back(SLOT_EMPTY);
        masks.push_back('0);
      end else begin
        form_groups(m, groups);
        foreach (groups[i]) begin
          kinds.push_back(SLOT_GROUP);
          masks.push_back(groups[i]);
        end
      end
      mask_slot = -1;
      if (op == OP_BRA || op == OP_VOTE || op == OP_JOIN) mask_slot = kinds.size() - 1;
      if (op == OP_BRA) begin
        kinds.push_back(SLOT_TRAIL);
        masks.push_back('0);
      end
    endfunction
  endclass

  class vl_group;
    vl_instr instr;
    longint decided_at = 0;
    bit [31:0] mask = 0;
    int threads[$];
    int sources = 0;
    bit [31:0] value[3][PIPES];
    bit [PIPES-1:0] known[3];
    bit [31:0] result[PIPES];
    bit [PIPES-1:0] result_known = 0;
  endclass

  class vl_beat;
    vl_instr instr;
    vl_load load;
    longint decided_at = 0;
    longint ready_at = 0;
    bit store = 0;
    int warp = 0;
    int rd = 0;
    int thread[PIPES];
    bit [PIPES-1:0] valid = 0;
    bit [31:0] address[PIPES];
    bit [PIPES-1:0] address_known = 0;
    bit [31:0] data[PIPES];
    bit [PIPES-1:0] data_known = 0;
    bit a_done = 0;
    bit w_done = 0;
  endclass

  class vl_return;
    int entry = 0;
    int thread[PIPES];
    bit [PIPES-1:0] valid = 0;
    bit [31:0] data[PIPES];
    longint arrive = 0;
    longint taken_at = 0;
    bit forced = 0;
  endclass

  class vl_mask_event;
    longint at = 0;
    vl_instr instr;
  endclass

  class vl_lane;
    // architectural state
    bit [31:0] rf[WARPS][REGS][THREADS];
    bit rf_known[WARPS][REGS][THREADS];
    bit [31:0] ten[WARPS];
    bit [31:0] top_mask[WARPS];
    bit [31:0] top_token[WARPS];
    bit [31:0] stack_mask[WARPS][STACK_ENTRIES];
    bit [31:0] stack_token[WARPS][STACK_ENTRIES];
    int depth[WARPS];
    bit [7:0] overflow = 0;
    bit [7:0] underflow = 0;
    bit [7:0] mismatch = 0;
    bit [31:0] counter[8];
    bit [WARPS-1:0] ten_unsure = 0;

    // dispatch state
    longint cycle = 0;
    bit in_reset = 0;
    longint ready_from = 0;
    vl_instr hold;
    longint busy_until[PAIRS];
    int credits_used = 0;
    longint credit_back[$];
    vl_load loads[$];
    vl_return returns[$];
    vl_group pipe[$];
    vl_beat queue_a[$];
    vl_beat queue_w[$];
    vl_beat credit_open[$];
    vl_mask_event masks[$];
    int next_id = 0;
    int next_load_id = 0;
    int forced_slots = 0;
    int resyncs = 0;
    string errors[$];

    // decision of the current cycle
    decision_e decision;
    wait_e waiting;
    bit decision_last = 0;
    bit [31:0] plan_mask = 0;
    bit ready = 0;

    // options for readings the specification leaves open
    bit sourceless_waits_busy = 1'b1;
    bit every_group_blocks_returns = 1'b0;
    int return_start = RETURN_START;
    int force_wait = FORCE_WAIT;
    longint last_pop = -100;

    function new();
      cycle = 0;
      for (int w = 0; w < WARPS; w++)
        for (int r = 0; r < REGS; r++)
          for (int t = 0; t < THREADS; t++) begin
            rf[w][r][t] = '0;
            rf_known[w][r][t] = 1'b0;
          end
      clear_state();
      in_reset = 1'b1;
      ready_from = 0;
    endfunction

    function void clear_state();
      hold = null;
      foreach (busy_until[p]) busy_until[p] = -100;
      credits_used = 0;
      credit_back.delete();
      loads.delete();
      returns.delete();
      last_pop = -100;
      pipe.delete();
      queue_a.delete();
      queue_w.delete();
      credit_open.delete();
      masks.delete();
      for (int w = 0; w < WARPS; w++) begin
        ten[w] = '1;
        top_mask[w] = '1;
        top_token[w] = '0;
        depth[w] = 0;
      end
      overflow = '0;
      underflow = '0;
      mismatch = '0;
      foreach (counter[i]) counter[i] = '0;
      ten_unsure = '0;
    endfunction

    function void error(string text);
      errors.push_back($sformatf("cycle %0d: %s", cycle, text));
    endfunction

    // core reset sampled low at edge e0, which starts cycle e0
    function void reset_enter(longint e0);
      foreach (pipe[i]) begin
        vl_group g = pipe[i];
        longint write_edge = g.decided_at + WRITE_DELAY + 1;
        if (!op_writes(g.instr.op)) continue;
        if (write_edge <= e0) continue;
        if (write_edge <= e0 + 3)
          foreach (g.threads[k]) rf_known[g.instr.warp][g.instr.rd][g.threads[k]] = 1'b0;
      end
      foreach (returns[i]) begin
        vl_load l = load_of_entry(returns[i].entry);
        if (l != null)
          for (int k = 0; k < PIPES; k++)
            if (returns[i].valid[k] && l.outstanding[returns[i].thread[k]]) rf_known[l.warp][l.rd][returns[i].thread[k]] = 1'b0;
      end
      clear_state();
      in_reset = 1'b1;
    endfunction

    // core reset sampled high at edge r0
    function void reset_leave(longint r0);
      in_reset = 1'b0;
      ready_from = r0 + 3;
    endfunction

    function bit quiet();
      return hold == null && pipe.size() == 0 && queue_a.size() == 0 && queue_w.size() == 0 &&
             loads.size() == 0 && returns.size() == 0 && masks.size() == 0 && credit_open.size() == 0;
    endfunction

    function bit busy_flag();
      return !quiet();
    endfunction

    function int loads_in_use();
      int n = 0;
      foreach (loads[i])
        if (loads[i].clear_at < 0 || cycle < loads[i].clear_at) n++;
      return n;
    endfunction

    function bit interlock(vl_instr h, bit [31:0] m);
      bit [15:0] touched;
      touched = regs_read(h.word) | regs_written(h.word);
      foreach (loads[i])
        if (loads[i].warp == h.warp && touched[loads[i].rd] && (loads[i].clear_at < 0 || cycle < loads[i].clear_at))
          return 1'b1;
      if (h.op == OP_LD && m != 0 && loads_in_use() >= LOAD_ENTRIES) return 1'b1;
      return 1'b0;
    endfunction

    function bit group_busy(vl_instr h, bit [31:0] g);
      bit [15:0] set;
      if (op_sources(h.op) == 0 && !sourceless_waits_busy) return 1'b0;
      set = pairs_of(g);
      for (int p = 0; p < PAIRS; p++)
        if (set[p] && busy_until[p] >= cycle) return 1'b1;
      return 1'b0;
    endfunction

    function bit forced_pending();
      longint oldest_from;
      if (returns.size() == 0) return 1'b0;
      // the oldest beat waits from the cycle after its handshake or after the write of the beat before it,
      // and the selector sees its request one cycle after the count is reached
      oldest_from = (returns[0].taken_at > last_pop) ? returns[0].taken_at : last_pop;
      return !returns[0].forced && cycle >= oldest_from + 2 + force_wait;
    endfunction

    // slot decision and iss_ready of the current cycle
    function void decide();
      slot_kind_e kind;
      decision = DEC_NONE;
      waiting = WAIT_NONE;
      decision_last = 1'b0;
      ready = 1'b0;
      if (in_reset || cycle < ready_from) return;
      while (credit_back.size() != 0 && credit_back[0] <= cycle) begin
        void'(credit_back.pop_front());
        credits_used--;
      end
      if (hold == null) begin
        ready = 1'b1;
        return;
      end
      if (!hold.started) begin
        plan_mask = top_mask[hold.warp] & ten[hold.warp];
        if (interlock(hold, plan_mask)) begin
          waiting = WAIT_HOLD;
          return;
        end
        hold.plan(plan_mask);
      end
      kind = hold.kinds[hold.next_slot];
      if (kind == SLOT_GROUP) begin
        if (group_busy(hold, hold.masks[hold.next_slot])) begin
          waiting = WAIT_BUSY;
          return;
        end
        if (op_mem(hold.op) && credits_used >= CREDITS) begin
          waiting = WAIT_CREDIT;
          return;
        end
      end
      if (forced_pending()) begin
        decision = DEC_FORCED;
        return;
      end
      decision = DEC_SLOT;
      decision_last = hold.next_slot == hold.kinds.size() - 1;
      ready = decision_last && hold.accept_at < cycle - 1;
    endfunction

    // follows the lane after an iss_ready that differs from the prediction, so that one difference is reported
    // once and not again in every later cycle
    function void follow(bit lane_ready);
      if (!lane_ready && ready && decision == DEC_SLOT && decision_last) begin
        decision = DEC_EXTRA;
        ready = 1'b0;
        resyncs++;
      end else if (lane_ready && !ready && hold != null && hold.accept_at < cycle - 1) begin
        if (!hold.started) begin
          plan_mask = top_mask[hold.warp] & ten[hold.warp];
          hold.plan(plan_mask);
        end
        while (hold != null) begin
          decision_last = hold.next_slot == hold.kinds.size() - 1;
          apply_slot();
        end
        decision = DEC_NONE;
        waiting = WAIT_NONE;
        ready = 1'b1;
        resyncs++;
      end
    endfunction

    function vl_mask_event mask_now();
      foreach (masks[i])
        if (masks[i].at == cycle) return masks[i];
      return null;
    endfunction

    function bit [31:0] result_pairs(longint c);
      bit [31:0] set = '0;
      foreach (pipe[i])
        if (pipe[i].decided_at + WRITE_DELAY == c && (op_writes(pipe[i].instr.op) || every_group_blocks_returns))
          set |= 32'(pairs_of(pipe[i].mask));
      return set;
    endfunction

    function vl_load load_of_entry(int entry);
      foreach (loads[i])
        if (loads[i].entry == entry && loads[i].outstanding != 0) return loads[i];
      return null;
    endfunction

    // expected beats, checked by the memory model at each handshake
    function string take_address(bit [127:0] address, int warp, int rd, bit store, int entry, bit [19:0] thread, bit [3:0] valid);
      vl_beat b;
      string why;
      if (queue_a.size() == 0) return "address beat with none expected";
      b = queue_a[0];
      why = "";
      if (cycle < b.ready_at) why = {why, $sformatf(" early (ready from %0d)", b.ready_at)};
      if (store != b.store) why = {why, $sformatf(" store %0d/%0d", store, b.store)};
      if (warp != b.warp) why = {why, $sformatf(" warp %0d/%0d", warp, b.warp)};
      if (rd != b.rd) why = {why, $sformatf(" reg %0d/%0d", rd, b.rd)};
      if (valid != b.valid) why = {why, $sformatf(" slot_valid %b/%b", valid, b.valid)};
      for (int k = 0; k < PIPES; k++) begin
        if (b.valid[k]) begin
          if (thread[5*k +: 5] != 5'(b.thread[k])) why = {why, $sformatf(" thread[%0d] %0d/%0d", k, thread[5*k +: 5], b.thread[k])};
          if (b.address_known[k] && address[32*k +: 32] != b.address[k])
            why = {why, $sformatf(" addr[%0d] %h/%h", k, address[32*k +: 32], b.address[k])};
        end else begin
          if (thread[5*k +: 5] != 0 || address[32*k +: 32] != 0) why = {why, $sformatf(" slot %0d unused but not zero", k)};
        end
      end
      if (store && entry != 0) why = {why, $sformatf(" store entry %0d", entry)};
      if (!store && b.load != null) begin
        if (b.load.entry < 0) begin
          foreach (loads[i])
            if (loads[i] != b.load && loads[i].entry == entry && (loads[i].clear_at < 0 || cycle < loads[i].clear_at - 1))
              why = {why, $sformatf(" entry %0d still in use by load %0d", entry, loads[i].id)};
          b.load.entry = entry;
        end else if (b.load.entry != entry) begin
          why = {why, $sformatf(" entry %0d/%0d", entry, b.load.entry)};
        end
      end
      void'(queue_a.pop_front());
      b.a_done = 1'b1;
      if (!b.store || b.w_done) close_credit(b);
      if (why != "") return $sformatf("address beat of instruction %0d (%h, decided %0d):%s", b.instr.id, b.instr.word, b.decided_at, why);
      return "";
    endfunction

    function string take_data(bit [127:0] data);
      vl_beat b;
      string why;
      if (queue_w.size() == 0) return "data beat with none expected";
      b = queue_w[0];
      why = "";
      if (cycle < b.ready_at) why = {why, $sformatf(" early (ready from %0d)", b.ready_at)};
      for (int k = 0; k < PIPES; k++) begin
        if (b.valid[k]) begin
          if (b.data_known[k] && data[32*k +: 32] != b.data[k]) why = {why, $sformatf(" data[%0d] %h/%h", k, data[32*k +: 32], b.data[k])};
        end else if (data[32*k +: 32] != 0) begin
          why = {why, $sformatf(" slot %0d unused but not zero", k)};
        end
      end
      void'(queue_w.pop_front());
      b.w_done = 1'b1;
      if (b.a_done) close_credit(b);
      if (why != "") return $sformatf("data beat of instruction %0d (%h, decided %0d):%s", b.instr.id, b.instr.word, b.decided_at, why);
      return "";
    endfunction

    function void close_credit(vl_beat b);
      foreach (credit_open[i])
        if (credit_open[i] == b) begin
          credit_open.delete(i);
          break;
        end
      credit_back.push_back(cycle + CREDIT_DELAY);
    endfunction

    function void take_return(int entry, bit [19:0] thread, bit [3:0] valid, bit [127:0] data);
      vl_return r = new;
      r.entry = entry;
      r.valid = valid;
      for (int k = 0; k < PIPES; k++) begin
        r.thread[k] = int'(thread[5*k +: 5]);
        r.data[k] = data[32*k +: 32];
      end
      r.arrive = cycle + return_start;
      r.taken_at = cycle;
      returns.push_back(r);
    endfunction

    // end of the current cycle
    function void finish(bit accept, bit [63:0] word);
      bit [31:0] busy_pairs;
      vl_return r;
      vl_load l;
      bit [31:0] write_mask;
      bit [31:0] write_pairs;

      if (!in_reset) counter[CNT_CYCLE]++;

      // decision
      if (decision == DEC_FORCED) begin
        counter[CNT_EMPTY]++;
        forced_slots++;
        returns[0].forced = 1'b1;
      end else if (decision == DEC_EXTRA) begin
        counter[CNT_EMPTY]++;
      end else if (decision == DEC_SLOT) begin
        apply_slot();
      end else if (hold != null) begin
        case (waiting)
          WAIT_HOLD: counter[CNT_HOLD]++;
          WAIT_BUSY: if (hold.started) counter[CNT_BUSY]++;
          WAIT_CREDIT: counter[CNT_CREDIT]++;
          default: ;
        endcase
      end

      // issue handshake
      if (accept) begin
        if (!ready) error("instruction accepted while iss_ready is low in the model");
        if (hold != null) error("holding register overwritten");
        hold = new(next_id++, word, cycle);
        counter[CNT_INSTR]++;
      end

      // operand reads at the edge that ends this cycle
      foreach (pipe[i]) begin
        vl_group g = pipe[i];
        for (int s = 0; s < g.sources; s++)
          if (g.decided_at + 2 + s == cycle) read_source(g, s);
      end

      // load-return write
      write_mask = '0;
      l = null;
      r = (returns.size() != 0) ? returns[0] : null;
      if (r != null)
        if (r.arrive > cycle) r = null;
      if (r != null) begin
        l = load_of_entry(r.entry);
        if (l != null)
          for (int k = 0; k < PIPES; k++)
            if (r.valid[k] && l.outstanding[r.thread[k]]) write_mask[r.thread[k]] = 1'b1;
        write_pairs = 32'(pairs_of(write_mask));
        if ((write_pairs & result_pairs(cycle)) == 0) begin
          for (int k = 0; k < PIPES; k++)
            if (r.valid[k] && write_mask[r.thread[k]]) begin
              rf[l.warp][l.rd][r.thread[k]] = r.data[k];
              rf_known[l.warp][l.rd][r.thread[k]] = 1'b1;
            end
          if (write_mask != 0) begin
            counter[CNT_BEAT]++;
            l.outstanding &= ~write_mask;
            if (l.outstanding == 0) l.clear_at = cycle + 2;
          end
          void'(returns.pop_front());
          last_pop = cycle;
        end
      end

      // result writes at the end of this cycle
      foreach (pipe[i]) begin
        vl_group g = pipe[i];
        if (g.decided_at + WRITE_DELAY == cycle && op_writes(g.instr.op))
          foreach (g.threads[k]) begin
            rf[g.instr.warp][g.instr.rd][g.threads[k]] = g.result[k];
            rf_known[g.instr.warp][g.instr.rd][g.threads[k]] = g.result_known[k];
          end
      end
      for (int i = pipe.size() - 1; i >= 0; i--)
        if (pipe[i].decided_at + WRITE_DELAY <= cycle) pipe.delete(i);

      // mask results and stack
      for (int i = masks.size() - 1; i >= 0; i--)
        if (masks[i].at == cycle) begin
          apply_stack(masks[i].instr);
          masks.delete(i);
        end

      // released loads
      for (int i = loads.size() - 1; i >= 0; i--)
        if (loads[i].clear_at >= 0 && cycle + 1 >= loads[i].clear_at) loads.delete(i);

      cycle++;
    endfunction

    function void apply_slot();
      vl_instr h = hold;
      slot_kind_e kind;
      int slot;
      if (!h.started) begin
        h.started = 1'b1;
        h.active = plan_mask;
        h.first_at = cycle;
        if (ten_unsure[h.warp]) error($sformatf("first group of warp %0d decided during a thread enable write", h.warp));
        if (h.op == OP_LD && plan_mask != 0) begin
          vl_load l = new;
          l.id = next_load_id++;
          l.warp = h.warp;
          l.rd = h.rd;
          l.outstanding = plan_mask;
          l.alloc_at = cycle;
          loads.push_back(l);
          h.load = l;
        end
      end
      slot = h.next_slot;
      kind = h.kinds[slot];
      h.decided.push_back(cycle);
      if (kind == SLOT_GROUP) begin
        vl_group g = new;
        int n;
        counter[CNT_GROUP]++;
        g.instr = h;
        g.decided_at = cycle;
        g.mask = h.masks[slot];
        group_threads(g.mask, g.threads);
        n = op_sources(h.op);
        g.sources = n;
        if (n >= 2) begin
          bit [15:0] set = pairs_of(g.mask);
          for (int p = 0; p < PAIRS; p++)
            if (set[p] && busy_until[p] < cycle + n - 1) busy_until[p] = cycle + n - 1;
        end
        if (n == 0) compute(g);
        pipe.push_back(g);
        if (op_mem(h.op)) begin
          vl_beat b = new;
          b.instr = h;
          b.load = h.load;
          b.decided_at = cycle;
          b.ready_at = cycle + BEAT_DELAY;
          b.store = h.op == OP_ST;
          b.warp = h.warp;
          b.rd = h.rd;
          b.valid = '0;
          foreach (g.threads[k]) begin
            b.thread[k] = g.threads[k];
            b.valid[k] = 1'b1;
          end
          credits_used++;
          credit_open.push_back(b);
          queue_a.push_back(b);
          if (b.store) queue_w.push_back(b);
        end
        h.last_at = cycle;
      end else begin
        counter[CNT_EMPTY]++;
      end
      if (slot == h.mask_slot) begin
        vl_mask_event e = new;
        e.at = cycle + MASK_DELAY;
        e.instr = h;
        h.mask_at = e.at;
        masks.push_back(e);
      end
      h.next_slot++;
      if (decision_last) hold = null;
    endfunction

    function void read_source(vl_group g, int s);
      vl_instr h = g.instr;
      int r;
      r = (s == 0) ? h.ra : (s == 1) ? h.rb : h.rc;
      foreach (g.threads[k]) begin
        g.value[s][k] = rf[h.warp][r][g.threads[k]];
        g.known[s][k] = rf_known[h.warp][r][g.threads[k]];
      end
      if (s == g.sources - 1) compute(g);
    endfunction

    function void compute(vl_group g);
      vl_instr h = g.instr;
      vl_beat b;
      g.result_known = '0;
      foreach (g.threads[k]) begin
        bit known;
        known = 1'b1;
        for (int s = 0; s < g.sources; s++) known &= g.known[s][k];
        if (op_writes(h.op)) begin
          g.result[k] = execute(h.op, g.value[0][k], g.value[1][k], g.value[2][k], h.imm, g.threads[k]);
          g.result_known[k] = known;
        end
        if (h.op == OP_BRA || h.op == OP_VOTE) begin
          if (!g.known[0][k]) h.taken_unknown[g.threads[k]] = 1'b1;
          else if (g.value[0][k] != 0) h.taken[g.threads[k]] = 1'b1;
        end
      end
      if (op_mem(h.op)) begin
        b = null;
        foreach (queue_a[i]) if (queue_a[i].instr == h && queue_a[i].decided_at == g.decided_at) b = queue_a[i];
        foreach (queue_w[i]) if (queue_w[i].instr == h && queue_w[i].decided_at == g.decided_at) b = queue_w[i];
        if (b == null) begin
          error("memory group lost before its operands were read");
          return;
        end
        foreach (g.threads[k]) begin
          b.address[k] = g.value[0][k] + h.imm;
          b.address_known[k] = g.known[0][k];
          if (b.store) begin
            b.data[k] = g.value[1][k];
            b.data_known[k] = g.known[1][k];
          end
        end
      end
    endfunction

    // mask of a branch, join or vote result
    function bit [31:0] mask_value(vl_instr h);
      if (h.op == OP_JOIN) begin
        if (depth[h.warp] == 0) return top_mask[h.warp];
        return stack_mask[h.warp][depth[h.warp] - 1];
      end
      return h.taken;
    endfunction

    function void apply_stack(vl_instr h);
      int w = h.warp;
      if (h.op == OP_BRA) begin
        bit [31:0] t = h.taken;
        bit [31:0] a = h.active;
        if (h.taken_unknown != 0) error("branch on an unknown register");
        if (t != 0 && t != a) begin
          if (depth[w] >= STACK_ENTRIES - 1) begin
            overflow[w] = 1'b1;
          end else begin
            stack_mask[w][depth[w]] = top_mask[w];
            stack_token[w][depth[w]] = h.imm;
            stack_mask[w][depth[w] + 1] = a & ~t;
            stack_token[w][depth[w] + 1] = h.imm;
            depth[w] += 2;
            top_mask[w] = t;
            top_token[w] = h.imm;
          end
        end
      end else if (h.op == OP_JOIN) begin
        if (depth[w] == 0) begin
          underflow[w] = 1'b1;
        end else begin
          depth[w]--;
          top_mask[w] = stack_mask[w][depth[w]];
          top_token[w] = stack_token[w][depth[w]];
          if (h.imm != top_token[w]) mismatch[w] = 1'b1;
        end
      end
    endfunction

    // control registers

    function bit [31:0] csr_read(bit [11:0] address);
      bit [31:0] d;
      case (address)
        A_ID: return ID_VALUE;
        A_STATUS: return {7'b0, busy_flag(), mismatch, underflow, overflow};
        A_DEPTH: begin
          d = '0;
          for (int w = 0; w < WARPS; w++) d[4*w +: 4] = 4'(depth[w]);
          return d;
        end
        default: ;
      endcase
      if (address >= A_TEN && address < A_TEN + 32 && address[1:0] == 0) return ten[(address - A_TEN) / 4];
      if (address >= A_CNT && address < A_CNT + 32 && address[1:0] == 0) return counter[(address - A_CNT) / 4];
      return '0;
    endfunction

    function void csr_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] bytes;
      bit [23:0] clear;
      for (int i = 0; i < 4; i++) bytes[8*i +: 8] = {8{strobe[i]}};
      if (address == A_STATUS) begin
        clear = data[23:0] & bytes[23:0];
        overflow &= ~clear[7:0];
        underflow &= ~clear[15:8];
        mismatch &= ~clear[23:16];
      end
      if (address >= A_TEN && address < A_TEN + 32 && address[1:0] == 0)
        ten[(address - A_TEN) / 4] = (ten[(address - A_TEN) / 4] & ~bytes) | (data & bytes);
      if (address >= A_CNT && address < A_CNT + 32 && address[1:0] == 0)
        counter[(address - A_CNT) / 4] = (counter[(address - A_CNT) / 4] & ~bytes) | (data & bytes);
    endfunction
  endclass

endpackage
