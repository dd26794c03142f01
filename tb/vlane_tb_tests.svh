  // compares stored words with the model's register values of the active threads
  task expect_memory(bit [31:0] base, int w, int r, bit [31:0] active);
    for (int t = 0; t < THREADS; t++)
      if (active[t] && model.rf_known[w][r][t]) begin
        bit [31:0] got = memory_read(base + 32'(4 * t));
        if (got != model.rf[w][r][t])
          fail($sformatf("memory at %h holds %h, register %0d of warp %0d thread %0d is %h", base + 4 * t, got, r, w, t,
                         model.rf[w][r][t]));
      end
  endtask

  function longint max_spacing(int from, int to);
    longint m = 0;
    for (int i = from + 1; i < to; i++)
      if (accepts[i] - accepts[i-1] > m) m = accepts[i] - accepts[i-1];
    return m;
  endfunction

  task load_random(int w, int r, bit [31:0] base, int kind = -1);
    bit [31:0] v[THREADS];
    for (int t = 0; t < THREADS; t++) v[t] = kind < 0 ? rnd() : random_float(kind < 100 ? kind : pick(0, 9));
    fill(base, v);
    load(w, r, base);
  endtask

  // distinct values in registers first to last of every warp without loads: ((t + a) << b) ^ c
  task scramble(int first, int last);
    bit [31:0] a[WARPS][REGS];
    int b[WARPS][REGS];
    for (int r = first; r <= last; r++)
      for (int w = 0; w < WARPS; w++) begin
        a[w][r] = rnd();
        b[w][r] = pick(8, 24);
        void'(issue(op2(OP_TID, w, r, 0, 0, 0, a[w][r])));
      end
    for (int r = first; r <= last; r++)
      for (int w = 0; w < WARPS; w++) void'(issue(op2(OP_SLLI, w, r, r, 0, 0, 32'(b[w][r]))));
    for (int r = first; r <= last; r++)
      for (int w = 0; w < WARPS; w++) void'(issue(op2(OP_XORI, w, r, r, 0, 0, rnd())));
  endtask

  // sustained workload of fully active FMAs over eight warps

  task test_workload();
    int first;
    int last;
    longint spacing;
    memory_normal();
    for (int w = 0; w < WARPS; w++) setup_warp(w);
    scramble(1, 3);
    drain();
    check_counters();
    first = accepts.size();
    for (int i = 0; i < 480; i++) begin
      int w = i % WARPS;
      int rd = 4 + (i / WARPS) % 8;
      void'(issue(op2(OP_FMA, w, rd, 1 + (i % 3), 1 + ((i + 1) % 3), 1 + ((i + 2) % 3))));
    end
    drain();
    last = accepts.size();
    spacing = max_spacing(first + 2, last);
    $display("FIGURE full_issue_cycles %0d", spacing);
    if (spacing > 8) fail($sformatf("fully active instructions issued %0d cycles apart", spacing));
    for (int w = 0; w < WARPS; w++)
      for (int r = 4; r < 12; r += 3) store(w, r, 32'h0020_0000 + 32'(w * 4096 + r * 256));
    drain();
    probe(OP_FMA, "FMA");
  endtask

  // binary32 operations: directed vectors, then random operands

  bit [31:0] vectors[0:16383];

  task fp_batch(bit [5:0] op, bit [31:0] a[THREADS], bit [31:0] b[THREADS], bit [31:0] c[THREADS], int serial);
    bit [31:0] base = 32'h0100_0000 + 32'(serial * 1024);
    fill(base, a);
    fill(base + 256, b);
    fill(base + 512, c);
    load(0, 1, base);
    load(0, 2, base + 256);
    load(0, 3, base + 512);
    void'(issue(op2(op, 0, 4, 1, 2, 3)));
    store(0, 4, base + 768);
  endtask

  task test_fma();
    bit [5:0] ops[7] = '{OP_FMA, OP_FMS, OP_FNMA, OP_FNMS, OP_FMUL, OP_FADD, OP_FSUB};
    int count;
    int serial;
    int checked;
    memory_normal();
    setup_warp(0);
    drain();
    foreach (vectors[i]) vectors[i] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/fma_vectors.hex", vectors);
    count = 0;
    while (count * 5 + 4 < $size(vectors) && vectors[count * 5] != 32'hFFFF_FFFF) count++;
    if (count == 0) fail("no FMA vectors read from tests/cases/fma_vectors.hex");
    checked = 0;
    for (int i = 0; i < count; i++) begin
      bit [31:0] got = fpu(6'(vectors[5*i]), vectors[5*i+1], vectors[5*i+2], vectors[5*i+3]);
      if (got != vectors[5*i+4])
        fail($sformatf("model: op %h a %h b %h c %h gives %h, vector %h", vectors[5*i], vectors[5*i+1], vectors[5*i+2],
                       vectors[5*i+3], got, vectors[5*i+4]));
      checked++;
    end
    $display("%0d directed vectors checked against the model", checked);
    serial = 0;
    foreach (ops[o]) begin
      int idx[$];
      for (int i = 0; i < count; i++)
        if (vectors[5*i] == 32'(ops[o])) idx.push_back(i);
      // each vector once in every pipe: thread bits 0 and 3 choose the pipe of a fully active group
      for (int batch = 0; batch < PIPES * ((idx.size() + THREADS - 1) / THREADS); batch++) begin
        bit [31:0] a[THREADS];
        bit [31:0] b[THREADS];
        bit [31:0] c[THREADS];
        int turn = batch % PIPES;
        for (int t = 0; t < THREADS; t++) begin
          int i = idx[((batch / PIPES) * THREADS + (t ^ (turn & 1) ^ ((turn & 2) << 2))) % idx.size()];
          a[t] = vectors[5*i+1];
          b[t] = vectors[5*i+2];
          c[t] = vectors[5*i+3];
        end
        fp_batch(ops[o], a, b, c, serial++);
      end
      drain();
    end
    for (int n = 0; n < 56; n++) begin
      bit [31:0] a[THREADS];
      bit [31:0] b[THREADS];
      bit [31:0] c[THREADS];
      int style = n % 4;
      for (int t = 0; t < THREADS; t++) begin
        case (style)
          0: begin
            a[t] = rnd();
            b[t] = rnd();
            c[t] = rnd();
          end
          1: begin
            a[t] = random_float(pick(0, 9));
            b[t] = random_float(pick(0, 9));
            c[t] = random_float(pick(0, 9));
          end
          2: begin
            // product and addend close in magnitude, often cancelling
            a[t] = random_float(6);
            b[t] = random_float(6);
            c[t] = fma32(a[t], b[t], 32'h0, 1'b0, 1'b0) ^ {rnd() % 2 == 0, 8'h0, 23'(rnd() % 8)};
          end
          default: begin
            // tiny operands for subnormal results
            a[t] = {rnd() % 2 == 0, 8'(pick(40, 90)), 23'(rnd())};
            b[t] = {rnd() % 2 == 0, 8'(pick(1, 40)), 23'(rnd())};
            c[t] = random_float(0);
          end
        endcase
      end
      fp_batch(ops[n % 7], a, b, c, serial++);
    end
    drain();
    probe(OP_FMA, "FMA");
    probe(OP_FMUL, "FMUL");
  endtask

  // integer unit, every operation and immediate form

  task test_alu();
    bit [31:0] special[16] = '{32'h0, 32'h1, 32'hFFFF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF, 32'h1F, 32'h20, 32'h21,
                               32'hFFFF_FFE1, 32'h0000_FFFF, 32'h5555_5555, 32'hAAAA_AAAA, 32'h8000_0001, 32'h3F, 32'hFFFF_FFFE, 32'h2};
    memory_normal();
    for (int w = 0; w < 2; w++) setup_warp(w);
    drain();
    for (int round = 0; round < 6; round++) begin
      int w = round % 2;
      bit [31:0] a[THREADS];
      bit [31:0] b[THREADS];
      bit [31:0] base = 32'h0200_0000 + 32'(round * 65536);
      for (int t = 0; t < THREADS; t++) begin
        a[t] = round == 0 ? special[t % 16] : (round == 1 ? special[(t / 16 + t) % 16] : rnd());
        b[t] = round == 0 ? special[(t * 7) % 16] : (round == 1 ? special[t % 16] : (chance(30) ? a[t] : rnd()));
      end
      fill(base, a);
      fill(base + 256, b);
      load(w, 1, base);
      load(w, 2, base + 256);
      for (int op = 0; op <= 10; op++) void'(issue(op2(6'(op), w, 3 + op, 1, 2, pick(0, 15))));
      for (int op = 0; op <= 10; op++) store(w, 3 + op, base + 32'h1000 + 32'(op * 256));
      for (int op = 0; op <= 10; op++) begin
        bit [31:0] imm = chance(40) ? special[pick(0, 15)] : rnd();
        void'(issue(op2(OP_ADDI + 6'(op), w, 3 + op, 1, pick(0, 15), pick(0, 15), imm)));
      end
      for (int op = 0; op <= 10; op++) store(w, 3 + op, base + 32'h2000 + 32'(op * 256));
      void'(issue(op2(OP_LI, w, 3, pick(0, 15), pick(0, 15), pick(0, 15), rnd())));
      void'(issue(op2(OP_TID, w, 4, pick(0, 15), pick(0, 15), pick(0, 15), round == 0 ? 32'hFFFF_FFF0 : rnd())));
      store(w, 3, base + 32'h3000);
      store(w, 4, base + 32'h3100);
    end
    drain();
    probe(OP_ADD, "integer");
    probe(OP_SRAI, "integer immediate");
    probe(OP_LI, "LI", 7, 1'b0);
    probe(OP_TID, "TID", 7, 1'b0);
  endtask

  // sparse masks through the thread enables, exact cycles from the model

  bit [31:0] mask_patterns[12] = '{32'h0000_0001, 32'h0000_0101, 32'h0101_0101, 32'h00FF_00FF, 32'h0000_FFFF,
                                   32'hFFFF_0000, 32'h8000_0000, 32'h5FAF_5FAF, 32'hFFFF_FFFF, 32'h0F0F_0F0F,
                                   32'h1111_1111, 32'h8001_0080};

  task random_ops(int n, int warps, bit memory_ops, bit [31:0] store_base);
    for (int i = 0; i < n; i++) begin
      int w = pick(0, warps - 1);
      int kind = pick(0, memory_ops ? 9 : 7);
      int rd = pick(4, 11);
      case (kind)
        0, 1: void'(issue(op2(OP_FMA + 6'(pick(0, 3)), w, rd, pick(1, 11), pick(1, 11), pick(1, 11))));
        2: void'(issue(op2(OP_FMUL + 6'(pick(0, 2)), w, rd, pick(1, 11), pick(1, 11), pick(0, 15))));
        3: void'(issue(op2(6'(pick(0, 10)), w, rd, pick(1, 11), pick(1, 11), pick(0, 15))));
        4: void'(issue(op2(OP_ADDI + 6'(pick(0, 10)), w, rd, pick(1, 11), pick(0, 15), pick(0, 15), rnd())));
        5: void'(issue(op2(chance(50) ? OP_LI : OP_TID, w, rd, pick(0, 15), pick(0, 15), pick(0, 15), rnd())));
        6: store(w, pick(1, 11), store_base + 32'(pick(0, 63) * 128));
        7: void'(issue(op2(chance(50) ? 6'h3B : 6'h2C, w, rd, pick(1, 11), pick(1, 11), pick(1, 11))));
        default: begin
          bit [31:0] base = store_base + 32'(pick(0, 63) * 128);
          if (chance(50)) load_random(w, rd, base);
          else load(w, rd, base);
        end
      endcase
    end
  endtask

  // a first group of two full pairs, then exactly left threads spread over later pairs, whole or half
  function bit [31:0] boundary_mask(int left);
    bit [31:0] m;
    int first = pick(0, 5);
    int n = 0;
    m = pair_threads(first) | pair_threads(first + 1);
    while (n < left) begin
      int p = pick(first + 2, PAIRS - 1);
      int low = pair_low(p);
      if (m[low] || m[low + 8]) continue;
      if (left - n >= 2 && chance(50)) begin
        m |= pair_threads(p);
        n += 2;
      end else begin
        m[chance(50) ? low : low + 8] = 1'b1;
        n++;
      end
    end
    return m;
  endfunction

  task test_masks();
    memory_normal();
    for (int w = 0; w < WARPS; w++) setup_warp(w);
    scramble(1, 11);
    drain();
    for (int round = 0; round < 14; round++) begin
      for (int w = 0; w < WARPS; w++) begin
        bit [31:0] m;
        if (round < 2) m = mask_patterns[(w + 8 * round) % 12];
        else if (round % 3 == 0) m = rnd() & rnd();
        else if (round % 3 == 1) m = mask_patterns[pick(0, 11)];
        else m = 32'h1 << pick(0, 31);
        set_ten(w, m);
      end
      random_ops(40, WARPS, 1'b0, 32'h0400_0000 + 32'(round * 16384));
      drain();
    end

    // warps without an active thread beside warps with threads, split by each bit of the warp number
    for (int round = 0; round < 6; round++) begin
      phase = $sformatf("no active thread on the warps with bit %0d of the number %0d", round / 2, round % 2);
      for (int w = 0; w < WARPS; w++)
        set_ten(w, ((w >> (round / 2)) & 1) == round % 2 ? 32'h0 : (rnd() | 32'h1 << pick(0, 31)));
      for (int i = 0; i < 2; i++)
        for (int w = 0; w < WARPS; w++) begin
          void'(issue(op2(OP_ADDI, w, 4 + i, 1 + i, 0, 0, rnd())));
          void'(issue(op2(OP_VOTE, w, 0, 2 + i)));
          void'(issue(op2(OP_FMA, w, 6 + i, 1, 2, 3)));
        end
      random_ops(16, WARPS, 1'b0, 32'h0480_0000 + 32'(round * 16384));
      drain();
    end

    // every thread count from 0 to 32, the threads spread at random
    for (int round = 0; round < 12; round++) begin
      phase = $sformatf("random masks of every density, round %0d", round);
      for (int w = 0; w < WARPS; w++) begin
        bit [31:0] m = '0;
        int n = (round * WARPS + w) % 33;
        while ($countones(m) < n) m[pick(0, 31)] = 1'b1;
        set_ten(w, m);
      end
      for (int i = 0; i < 24; i++) begin
        int w = i % WARPS;
        case (pick(0, 3))
          0: void'(issue(op2(OP_ADDI, w, 4 + i % 8, 1 + i % 11, 0, 0, rnd())));
          1: void'(issue(op2(OP_FMA, w, 4 + i % 8, 1, 2, 3)));
          2: void'(issue(op2(OP_VOTE, w, 0, 1 + i % 11)));
          default: void'(issue(op2(OP_TID, w, 4 + i % 8, 0, 0, 0, rnd())));
        endcase
      end
      drain();
    end

    // pairs empty, half or fully active at random, so that the count left after each group takes every value
    for (int round = 0; round < 24; round++) begin
      phase = $sformatf("half-active pairs, round %0d", round);
      for (int w = 0; w < WARPS; w++) begin
        bit [31:0] m = '0;
        if (w % 2 == 0) begin
          set_ten(w, boundary_mask(8 + (round + w / 2) % 2));
          continue;
        end
        for (int p = 0; p < PAIRS; p++) begin
          int low = pair_low(p);
          case (pick(0, 3))
            0: ;
            1: m[low] = 1'b1;
            2: m[low + 8] = 1'b1;
            default: begin
              m[low] = 1'b1;
              m[low + 8] = 1'b1;
            end
          endcase
        end
        set_ten(w, m);
      end
      for (int w = 0; w < WARPS; w++) begin
        void'(issue(op2(OP_ADDI, w, 4 + round % 8, 1 + w % 11, 0, 0, rnd())));
        void'(issue(op2(OP_VOTE, w, 0, 1 + round % 11)));
      end
      drain();
    end

    // nine threads left after the first group and a full group next, with half and whole pairs at the end
    phase = "nine threads left after the first group";
    set_ten(1, 32'h00D0_1F1F);
    set_ten(2, 32'hC0D0_0F0F);
    for (int w = 1; w <= 2; w++) begin
      void'(issue(op2(OP_ADDI, w, 4, 1, 0, 0, 32'h77)));
      void'(issue(op2(OP_VOTE, w, 0, 1)));
    end
    drain();

    // 24 threads in pairs of 2, 1, 2, 1 take eight groups
    phase = "24 threads in pairs of 2, 1, 2, 1 take eight groups";
    set_ten(0, 32'h55FF_55FF);
    for (int i = 0; i < 6; i++) void'(issue(op2(OP_FMA, 0, 4 + i, 1, 2, 3)));
    drain();
    for (int w = 0; w < WARPS; w++) set_ten(w, '1);
    for (int w = 0; w < WARPS; w++)
      for (int r = 4; r <= 11; r++) store(w, r, 32'h0500_0000 + 32'(w * 8192 + r * 128));
    drain();
    check_counters();
    probe(OP_FADD, "FADD");
  endtask

  // latency of every operation that writes a register, and a thread enable write during an instruction

  string integer_names[11] = '{"ADD", "SUB", "AND", "OR", "XOR", "SLL", "SRL", "SRA", "SLT", "SLTU", "SEQ"};
  string float_names[7] = '{"FMA", "FMS", "FNMA", "FNMS", "FMUL", "FADD", "FSUB"};

  function string op_name(bit [5:0] op);
    if (op_int_reg(op)) return integer_names[op];
    if (op == OP_ADDI + OP_SLTU) return "SLTIU";
    if (op_int_imm(op)) return {integer_names[op - OP_ADDI], "I"};
    if (op_float(op)) return float_names[op - OP_FMA];
    if (op == OP_LI) return "LI";
    if (op == OP_TID) return "TID";
    return $sformatf("op %h", op);
  endfunction

  task test_latency();
    int tag;
    int id;
    int probed;
    memory_normal();
    probed = 0;
    for (int op = 0; op < 64; op++)
      if (op_writes(6'(op))) begin
        probe(6'(op), op_name(6'(op)), 7, op_sources(6'(op)) != 0);
        probed++;
      end
    if (probed != 31) fail($sformatf("%0d operations probed, the operation table has 31 that write a register", probed));
    probe(OP_FMA, "FMA without delay", 6, 1'b0, 9, 13);
    probe_load();

    // thread enables written while a full instruction is in flight
    phase = "thread enables written while a full instruction is in flight";
    setup_warp(3);
    for (int r = 1; r <= 3; r++) load_random(3, r, 32'h0600_0000 + 32'(r * 256), 6);
    drain();
    tag = issue(op2(OP_FMA, 3, 4, 1, 2, 3));
    wait_tag(tag);
    while (tag_instr[tag].first_at < 0) tick();
    id = axi_post(1'b1, A_TEN + 12, 32'h0000_0003);
    axi_wait(id);
    drain();
    set_ten(3, '1);
    store(3, 4, 32'h0600_1000);
    drain();
  endtask

  // loads and stores under back-pressure

  task test_mem();
    int tags[$];
    memory_normal();
    for (int w = 0; w < 4; w++) begin
      setup_warp(w);
      for (int r = 1; r <= 11; r++) void'(issue(op2(OP_TID, w, r, 0, 0, 0, 32'(r * 1000))));
    end
    drain();

    // random traffic with the memory holding off each channel
    phase = "random traffic with the memory holding off each channel";
    a_hold_percent = 30;
    a_stretch = 40;
    w_hold_percent = 30;
    w_stretch = 40;
    r_hold_percent = 40;
    r_stretch = 60;
    return_min = 1;
    return_max = 40;
    return_reorder = 1'b1;
    return_split = 30;
    return_merge = 30;
    return_duplicate = 20;
    for (int round = 0; round < 6; round++) begin
      for (int w = 0; w < 4; w++) set_ten(w, round % 2 == 0 ? 32'hFFFF_FFFF : (rnd() | rnd()));
      random_ops(60, 4, 1'b1, 32'h0700_0000 + 32'(round * 8192));
      // two loads of one register, a store and a load of one address
      load_random(1, 5, 32'h0780_0000);
      load_random(1, 5, 32'h0780_0100);
      store(2, 6, 32'h0780_0200);
      load(2, 7, 32'h0780_0200);
      void'(issue(op2(OP_ADD, 1, 8, 5, 5)));
      drain(60000);
    end
    for (int w = 0; w < 4; w++) set_ten(w, '1);

    // every channel stopped for a long stretch
    phase = "every channel stopped for a long stretch";
    memory_normal();
    a_hold_percent = 5;
    a_stretch = 300;
    w_hold_percent = 5;
    w_stretch = 300;
    for (int i = 0; i < 6; i++) begin
      load_random(i % 4, 9, 32'h0790_0000 + 32'(i * 256));
      store(i % 4, 10, 32'h0791_0000 + 32'(i * 256));
    end
    drain(60000);

    // busy while only a load is outstanding
    phase = "busy while only a load is outstanding";
    memory_normal();
    returns_held = 1'b1;
    load_random(3, 2, 32'h07A8_0000);
    tick(40);
    axi_expect(A_STATUS);
    void'(issue(op2(OP_ADDI, 3, 4, 2, 0, 0, 32'h1)));
    tick(10);
    axi_expect(A_STATUS);
    returns_held = 1'b0;
    drain();
    axi_expect(A_STATUS);

    // a full load table holds the ninth load
    phase = "a full load table holds the ninth load";
    memory_normal();
    returns_held = 1'b1;
    for (int i = 0; i < 10; i++) load_random(i % 4, 1 + i / 4, 32'h07A0_0000 + 32'(i * 256));
    void'(issue(op2(OP_FMA, 0, 11, 4, 4, 4)));
    tick(300);
    returns_held = 1'b0;
    drain();
    for (int w = 0; w < 4; w++)
      for (int r = 1; r <= 11; r++) store(w, r, 32'h07B0_0000 + 32'(w * 4096 + r * 128));
    drain();

    // instructions with no active thread send no beat
    phase = "instructions with no active thread send no beat";
    set_ten(2, 32'h0);
    load(2, 3, 32'h07C0_0000);
    store(2, 3, 32'h07C0_0000);
    void'(issue(op2(OP_ADD, 2, 4, 3, 3)));
    void'(issue(op2(OP_VOTE, 2, 0, 3)));
    void'(issue(op2(OP_BRA, 2, 0, 3)));
    drain();
    set_ten(2, '1);

    // a return beat that waits 16 cycles forces an empty slot
    phase = "a return beat that waits 16 cycles forces an empty slot";
    set_ten(0, 32'h0011_0011);
    for (int w = 1; w < 4; w++) set_ten(w, 32'h00FF_00FF);
    return_min = 6;
    return_max = 6;
    load_random(0, 11, 32'h07D0_0000);
    for (int i = 0; i < 40; i++) void'(issue(op2(OP_FMA, 1 + i % 3, 4 + (i / 3) % 6, 1, 2, 3)));
    drain();
    for (int w = 0; w < 4; w++) set_ten(w, '1);
    for (int w = 0; w < 4; w++)
      for (int r = 4; r <= 11; r++) store(w, r, 32'h07E0_0000 + 32'(w * 4096 + r * 128));
    drain();
    check_counters();
    memory_normal();
    probe(OP_FMA, "FMA");
  endtask

  // consecutive full loads, stores, and loads returning during FMAs

  task test_memrate();
    int first;
    longint spacing;
    memory_normal();
    return_min = 1;
    return_max = 2;
    for (int w = 0; w < WARPS; w++) begin
      setup_warp(w);
      for (int r = 1; r <= 3; r++) load_random(w, r, 32'h0800_0000 + 32'(w * 4096 + r * 256), 6);
    end
    drain();
    first = accepts.size();
    for (int i = 0; i < 32; i++) load_random(i % WARPS, 4 + i / WARPS, 32'h0810_0000 + 32'(i * 256));
    drain();
    spacing = max_spacing(first + 1, accepts.size());
    $display("FIGURE load_issue_cycles %0d", spacing);
    if (spacing > 8) fail($sformatf("full loads issued %0d cycles apart", spacing));
    first = accepts.size();
    for (int i = 0; i < 32; i++) store(i % WARPS, 4 + i / WARPS, 32'h0820_0000 + 32'(i * 256));
    drain();
    spacing = max_spacing(first + 1, accepts.size());
    $display("FIGURE store_issue_cycles %0d", spacing);
    if (spacing > 8) fail($sformatf("full stores issued %0d cycles apart", spacing));
    first = accepts.size();
    for (int i = 0; i < 160; i++) begin
      if (i % 5 == 0) load_random(0, 4 + (i / 5) % 8, 32'h0830_0000 + 32'(i * 256));
      else void'(issue(op2(OP_FMA, 1 + i % 7, 4 + (i / 7) % 8, 1, 2, 3)));
    end
    drain();
    spacing = max_spacing(first + 1, accepts.size());
    $display("FIGURE mixed_issue_cycles %0d", spacing);
    if (spacing > 8) fail($sformatf("FMAs with load returns issued %0d cycles apart", spacing));
    for (int w = 0; w < WARPS; w++)
      for (int r = 4; r <= 11; r += 2) store(w, r, 32'h0840_0000 + 32'(w * 4096 + r * 128));
    drain();
    check_counters();
    probe(OP_FMA, "FMA");
  endtask

  // branches, joins, votes and the reconvergence stack

  task branch(int w, int ra, bit [31:0] token);
    void'(issue(op2(OP_BRA, w, 0, ra, 0, 0, token)));
  endtask

  task join_(int w, bit [31:0] token);
    void'(issue(op2(OP_JOIN, w, 0, 0, 0, 0, token)));
  endtask

  task test_branch();
    memory_normal();
    for (int w = 0; w < WARPS; w++) begin
      setup_warp(w);
      void'(issue(op2(OP_TID, w, 1, 0, 0, 0, 0)));
      for (int b = 0; b < 5; b++) void'(issue(op2(OP_ANDI, w, 9 + b, 1, 0, 0, 32'h1 << b)));
      void'(issue(op2(OP_LI, w, 5, 0, 0, 0, 1)));
      void'(issue(op2(OP_LI, w, 6, 0, 0, 0, 0)));
      void'(issue(op2(OP_LI, w, 4, 0, 0, 0, 0)));
    end
    drain();

    // uniform branches and votes
    phase = "uniform branches and votes";
    branch(2, 5, 32'h10);
    branch(2, 6, 32'h11);
    void'(issue(op2(OP_VOTE, 2, 0, 9)));
    void'(issue(op2(OP_VOTE, 2, 0, 6)));
    drain();
    axi_expect(A_DEPTH);

    // divergent region: taken side, join, else side, join
    phase = "divergent region: taken side, join, else side, join";
    branch(2, 9, 32'h21);
    void'(issue(op2(OP_ADDI, 2, 4, 4, 0, 0, 1)));
    drain();
    axi_expect(A_DEPTH);
    join_(2, 32'h21);
    void'(issue(op2(OP_ADDI, 2, 4, 4, 0, 0, 100)));
    join_(2, 32'h21);
    void'(issue(op2(OP_ADDI, 2, 4, 4, 0, 0, 10000)));
    drain();
    store(2, 4, 32'h0900_0000);
    axi_expect(A_DEPTH);
    axi_expect(A_STATUS);

    // nesting to depth 8, overflow at 8 and 7, joins back with one wrong token, underflow
    phase = "nesting to depth 8, overflow at 8 and 7, joins back with one wrong token, underflow";
    for (int w = 3; w <= 4; w++) begin
      for (int b = 0; b < 4; b++) begin
        branch(w, 9 + b, 32'h100 + 32'(b));
        void'(issue(op2(OP_ADDI, w, 4, 4, 0, 0, 32'h1 << b)));
      end
      drain();
      axi_expect(A_DEPTH);
      branch(w, 13, 32'h200);
      join_(w, 32'h103);
      branch(w, 13, 32'h201);
      void'(issue(op2(OP_VOTE, w, 0, 13)));
      drain();
      axi_expect(A_DEPTH);
      axi_expect(A_STATUS);
      for (int j = 0; j < 8; j++) begin
        join_(w, (w == 3 && j == 4) ? 32'hBAD : 32'h100 + 32'((6 - j) / 2));
        void'(issue(op2(OP_ADDI, w, 4, 4, 0, 0, 32'h1000 << j)));
      end
      join_(w, 32'h0);
      drain();
      axi_expect(A_DEPTH);
      axi_expect(A_STATUS);
      store(w, 4, 32'h0900_1000 + 32'(w * 256));
    end
    drain();

    // two levels of divergence on every warp, the depths read back at each level
    phase = "two levels of divergence on every warp";
    for (int w = 0; w < WARPS; w++) begin
      void'(issue(op2(OP_LI, w, 7, 0, 0, 0, 32'(w))));
      axi_expect(A_DEPTH);
    end
    for (int w = 0; w < WARPS; w++) branch(w, 9 + w % 4, 32'h500 + 32'(w));
    drain();
    axi_expect(A_DEPTH);
    for (int w = WARPS - 1; w >= 0; w--) begin
      branch(w, 13 - w % 3, 32'h600 + 32'(w));
      void'(issue(op2(OP_ADDI, w, 7, 7, 0, 0, 32'h10)));
      drain();
      axi_expect(A_DEPTH);
    end
    for (int j = 0; j < 4; j++)
      for (int w = 0; w < WARPS; w++) begin
        join_(w, j < 2 ? 32'h600 + 32'(w) : 32'h500 + 32'(w));
        void'(issue(op2(OP_ADDI, w, 7, 7, 0, 0, 32'h100 << j)));
        void'(issue(op2(OP_VOTE, w, 0, 7)));
        if (w % 3 == j % 3) begin
          drain();
          axi_expect(A_DEPTH);
        end
      end
    drain();
    axi_expect(A_DEPTH);
    axi_expect(A_STATUS);
    for (int w = 0; w < WARPS; w++) store(w, 7, 32'h0900_5000 + 32'(w * 256));
    drain();

    // clearing the status bits
    phase = "clearing the status bits";
    axi_write(A_STATUS, 32'h0000_0800, 4'b0010);
    axi_expect(A_STATUS);
    axi_write(A_STATUS, 32'h00FF_FFFF, 4'b0001);
    axi_expect(A_STATUS);
    axi_write(A_STATUS, 32'hFFFF_FFFF);
    axi_expect(A_STATUS);

    // branches under sparse thread enables
    phase = "branches under sparse thread enables";
    set_ten(5, 32'h0F0F_00F3);
    branch(5, 10, 32'h31);
    void'(issue(op2(OP_ADDI, 5, 4, 4, 0, 0, 7)));
    void'(issue(op2(OP_VOTE, 5, 0, 11)));
    join_(5, 32'h31);
    void'(issue(op2(OP_ADDI, 5, 4, 4, 0, 0, 70)));
    join_(5, 32'h31);
    drain();
    set_ten(5, '1);
    store(5, 4, 32'h0900_2000);
    drain();

    // no active thread: the mask returns all zero and the warp goes on
    phase = "no active thread: the mask returns all zero and the warp goes on";
    set_ten(6, 32'h0);
    branch(6, 9, 32'h41);
    void'(issue(op2(OP_VOTE, 6, 0, 9)));
    join_(6, 32'h41);
    load(6, 3, 32'h0900_3000);
    store(6, 5, 32'h0900_3000);
    void'(issue(op2(OP_ADDI, 6, 4, 4, 0, 0, 5)));
    void'(issue(op2(6'h3F, 6, 4, 4, 4, 4)));
    drain();
    set_ten(6, '1);
    store(6, 4, 32'h0900_4000);
    drain();
    axi_expect(A_STATUS);
    axi_expect(A_DEPTH);
    check_counters();
    probe(OP_FMS, "FMS");
  endtask

  // AXI4-Lite transfers

  task test_axi();
    int together;
    bit [11:0] unlisted[16] = '{12'h008, 12'h00C, 12'h030, 12'h03C, 12'h044, 12'h07C, 12'h0A0, 12'h100, 12'h800, 12'hFFC,
                               12'h005, 12'h006, 12'h011, 12'h01E, 12'h083, 12'h09D};
    int ids[$];
    axi_expect(A_ID);
    axi_expect(A_STATUS);
    axi_expect(A_DEPTH);
    for (int w = 0; w < WARPS; w++) axi_expect(A_TEN + 12'(4 * w));
    check_counters();

    // address and data apart, in both orders
    phase = "address and data apart, in both orders";
    axi_write(A_TEN, 32'h1234_5678, 4'hF, 0, 5);
    axi_expect(A_TEN);
    axi_write(A_TEN + 4, 32'h8765_4321, 4'hF, 6, 0);
    axi_expect(A_TEN + 4);
    axi_write(A_TEN + 8, 32'hCAFE_F00D, 4'hF, 1, 1, 3);
    axi_expect(A_TEN + 8);

    // byte strobes
    phase = "byte strobes";
    axi_write(A_TEN, 32'hAABB_CCDD, 4'b0101);
    axi_expect(A_TEN);
    axi_write(A_TEN, 32'h1122_3344, 4'b1000);
    axi_expect(A_TEN);

    // back to back
    phase = "back to back";
    for (int i = 0; i < 8; i++) ids.push_back(axi_post(1'b1, A_TEN + 12'(4 * i), rnd()));
    for (int i = 0; i < 8; i++) ids.push_back(axi_post(1'b0, A_TEN + 12'(4 * i)));
    foreach (ids[i]) axi_wait(ids[i]);
    for (int i = 8; i < 16; i++)
      if (axi_data[ids[i]] != model.csr_read(A_TEN + 12'(4 * (i - 8)))) fail("back-to-back read of TEN");
    ids.delete();

    // write and read in one cycle, the read sees the new value
    phase = "write and read in one cycle, the read sees the new value";
    together = 0;
    for (int i = 0; i < 4; i++) begin
      longint start = axi_edge_at_or_after(now() + 4);
      int wid;
      int rid;
      bit [31:0] value = rnd();
      wid = axi_post(1'b1, A_TEN + 12'(4 * i), value, 4'hF, 0, 0, i, start);
      rid = axi_post(1'b0, A_TEN + 12'(4 * i), 0, 4'hF, 0, 0, i, start);
      axi_wait(wid);
      axi_wait(rid);
      if (axi_accept_edge[rid] >= axi_accept_edge[wid] && axi_data[rid] != value)
        fail($sformatf("read accepted with the write returns %h, not the new %h", axi_data[rid], value));
      if (axi_accept_edge[rid] == axi_accept_edge[wid]) together++;
    end
    $display("write and read accepted in one cycle %0d of 4 times", together);

    // unlisted and unaligned addresses, and read-only registers
    phase = "unlisted and unaligned addresses, and read-only registers";
    foreach (unlisted[i]) begin
      axi_write(unlisted[i], 32'hFFFF_FFFF);
      axi_expect(unlisted[i]);
    end
    axi_write(A_ID, 32'h0);
    axi_expect(A_ID);
    axi_write(A_DEPTH, 32'hFFFF_FFFF);
    axi_expect(A_DEPTH);
    for (int w = 0; w < WARPS; w++) axi_expect(A_TEN + 12'(4 * w));

    // counters written and read while the lane is quiet
    phase = "counters written and read while the lane is quiet";
    for (int i = 0; i < 7; i++) begin
      axi_write(A_CNT + 12'(4 * i), 32'h1000_0000 * (i + 1) + 32'(i));
      axi_expect(A_CNT + 12'(4 * i));
    end
    axi_write(A_CNT + 12'(4 * CNT_CYCLE), 32'h0, 4'hF);
    axi_expect(A_CNT + 12'(4 * CNT_CYCLE), '1, 40);
    axi_write(A_CNT + 12'(4 * CNT_GROUP), 32'h0, 4'b0011);
    axi_expect(A_CNT + 12'(4 * CNT_GROUP));
    for (int w = 0; w < WARPS; w++) set_ten(w, '1);
    for (int i = 0; i < 7; i++) axi_write(A_CNT + 12'(4 * i), 0);

    // traffic with AXI accesses alongside
    phase = "traffic with AXI accesses alongside";
    memory_normal();
    setup_warp(0);
    void'(issue(op2(OP_LI, 0, 1, 0, 0, 0, 32'h4000_0000)));
    for (int i = 0; i < 20; i++) void'(issue(op2(OP_FMA, 0, 2 + i % 8, 1, 1, 1)));
    for (int i = 0; i < 10; i++) axi_expect(A_ID);
    drain();
    check_counters();
    probe(OP_FMA, "FMA");
  endtask

  // resets

  task pulse_core(int cycles);
    vif.rst_n = 1'b0;
    tick(cycles);
    vif.rst_n = 1'b1;
  endtask

  // reads the control registers back to their reset values and runs a full store
  task after_core_reset(int w);
    for (int i = 0; i < WARPS; i++) axi_expect(A_TEN + 12'(4 * i));
    axi_expect(A_DEPTH);
    axi_expect(A_STATUS);
    axi_expect(A_CNT + 12'(4 * CNT_INSTR));
    setup_warp(w);
    store(w, 15, 32'h0A00_0000 + 32'(w * 256));
    drain();
    expect_memory(32'h0A00_0000 + 32'(w * 256), w, 15, '1);
  endtask

  // random start state: thread enables, a divergent branch, traffic and a held load
  task random_state();
    for (int w = 0; w < WARPS; w++) set_ten(w, rnd() | 32'h0000_0101);
    set_ten(6, '1);
    setup_warp(6);
    void'(issue(op2(OP_TID, 6, 1, 0, 0, 0, 0)));
    void'(issue(op2(OP_ANDI, 6, 2, 1, 0, 0, 32'h4)));
    branch(6, 2, 32'h77);
    returns_held = chance(50);
    load_random(5, 3, 32'h0A10_0000);
    for (int i = 0; i < 6; i++) void'(issue(op2(OP_FMA, i % 5, 4 + i, 1, 2, 3)));
    store(6, 1, 32'h0A20_0000);
  endtask

  task test_reset();
    int id;
    int tag;
    longint e0;
    longint r0;
    longint a;
    memory_normal();
    for (int w = 0; w < WARPS; w++) setup_warp(w);
    drain();

    // core reset alone in mid-traffic, with first accesses at the exact edges after it
    phase = "core reset alone in mid-traffic, with first accesses at the exact edges after it";
    void'(issue(op2(OP_LI, 4, 9, 0, 0, 0, 32'h1111_1111)));
    drain();
    returns_held = 1'b1;
    load(4, 9, 32'h0A30_0000);
    for (int w = 0; w < 4; w++) void'(issue(op2(OP_FMA, w, 5, 15, 15, 15)));
    store(1, 15, 32'h0A40_0000);
    set_ten(7, 32'h00FF_0F0F);
    tick(14);
    id = axi_post(1'b1, A_TEN + 8, 32'h1);
    tick(3);
    quiesce_issue();
    vif.rst_n = 1'b0;
    tick(1);
    e0 = now();
    tick(6);
    begin
      inject_t j;
      j.entry = 0;
      j.thread = {5'd3, 5'd2, 5'd1, 5'd0};
      j.valid = 4'hF;
      j.data = {4{32'hDEAD_BEEF}};
      j.at = 0;
      for (int e = 0; e < LOAD_ENTRIES; e++) begin
        j.entry = e;
        injects.push_back(j);
      end
    end
    tag = issue(op2(OP_LI, 4, 10, 0, 0, 0, 32'h2222_2222));
    a = axi_post(1'b0, A_TEN + 8);
    vif.rst_n = 1'b1;
    tick(1);
    r0 = core_r0;
    returns_held = 1'b0;
    axi_wait(id);
    axi_wait(a);
    wait_tag(tag);
    if (tag_cycle[tag] != r0 + 3) fail($sformatf("first instruction after a core reset accepted in %0d, not R0 + 3 = %0d", tag_cycle[tag], r0 + 3));
    if (axi_accept_edge[a] != axi_edge_at_or_after(r0 + 4) + 2)
      fail($sformatf("first AXI read after a core reset accepted at edge %0d, not %0d", axi_accept_edge[a], axi_edge_at_or_after(r0 + 4) + 2));
    if (axi_response[a] != 2'b00 || axi_data[a] != 32'hFFFF_FFFF) fail("TEN after a core reset");
    drain();
    store(4, 9, 32'h0A50_0000);
    store(4, 10, 32'h0A50_0100);
    drain();
    expect_memory(32'h0A50_0000, 4, 9, '1);
    after_core_reset(1);

    // register contents survive an idle core reset
    phase = "register contents across an idle core reset";
    memory_normal();
    for (int w = 0; w < WARPS; w++)
      for (int r = 1; r <= 14; r++) void'(issue(op2(OP_TID, w, r, 0, 0, 0, rnd())));
    drain();
    pulse_core(4);
    tick(4);
    for (int w = 0; w < WARPS; w++)
      for (int r = 1; r <= 15; r++) store(w, r, 32'h0A58_0000 + 32'(w * 4096 + r * 128));
    drain();

    // a core reset cuts off back-to-back register writes; the write due at E0 + 4 falls on each macro in turn
    for (int k = 0; k < 16; k++) begin
      int w = k % WARPS;
      int r = 1 + k % 14;
      int tag = 0;
      longint d2 = 0;
      phase = $sformatf("core reset with E0 %0d cycles after the first decision of the second of two full writes", 4 + k);
      void'(issue(op2(OP_ADDI, w, r, r, 0, 0, 32'h0101_0101 * (k + 1))));
      tag = issue(op2(OP_ADDI, (w + 1) % WARPS, r, r, 0, 0, 32'h1010_1010 * (k + 1)));
      wait_tag(tag);
      while (tag_instr[tag].first_at < 0) tick();
      d2 = tag_instr[tag].first_at;
      while (now() < d2 + 3 + k) tick();
      pulse_core(4);
      tick(4);
      store(w, r, 32'h0A59_0000 + 32'(k * 256));
      store((w + 1) % WARPS, r, 32'h0A5A_0000 + 32'(k * 256));
      drain();
    end

    // core reset between a store's address and data, in both orders
    phase = "core reset between a store's address and data, in both orders";
    for (int order = 0; order < 2; order++) begin
      memory_normal();
      if (order == 0) w_hold_percent = 100;
      else a_hold_percent = 100;
      w_stretch = 1000;
      a_stretch = 1000;
      void'(issue(op2(OP_LI, 2, 7, 0, 0, 0, 32'h7777_0000 + 32'(order))));
      store(2, 7, 32'h0A60_0000);
      tick(40);
      quiesce_issue();
      pulse_core(4);
      tick(4);
      memory_normal();
      void'(issue(op2(OP_LI, 2, 8, 0, 0, 0, 32'h8888_0000 + 32'(order))));
      setup_warp(2);
      store(2, 8, 32'h0A70_0000 + 32'(order * 256));
      drain();
      expect_memory(32'h0A70_0000 + 32'(order * 256), 2, 8, '1);
    end

    // AXI reset alone while the lane runs
    phase = "AXI reset alone while the lane runs";
    for (int w = 0; w < 4; w++) setup_warp(w);
    for (int i = 0; i < 24; i++) void'(issue(op2(OP_FMA, i % 4, 4 + i % 6, 15, 15, 15)));
    tick(20);
    id = axi_post(1'b1, A_TEN + 20, 32'h0000_FFFF);
    tick(3);
    vif.axi_rst_n = 1'b0;
    tick(2);
    a = axi_post(1'b0, A_TEN + 20);
    tick(2);
    vif.axi_rst_n = 1'b1;
    axi_wait(id);
    axi_wait(a);
    if (axi_accept_edge[a] != axi_r0 + 4)
      fail($sformatf("first AXI read after an AXI reset accepted at edge %0d, not %0d", axi_accept_edge[a], axi_r0 + 4));
    if (axi_data[a] != 32'hFFFF_FFFF && axi_data[a] != 32'h0000_FFFF) fail($sformatf("TEN[5] reads %h after an AXI reset", axi_data[a]));
    model.ten[5] = axi_data[a];
    model.ten_unsure[5] = 1'b0;
    drain();
    for (int w = 0; w < 4; w++) store(w, 4, 32'h0A80_0000 + 32'(w * 256));
    drain();
    set_ten(5, '1);

    // both resets together at their minimum length, and each alone, in each cycle of an AXI transfer
    phase = "both resets together at their minimum length, and each alone, in each cycle of an AXI transfer";
    for (int kind = 0; kind < 3; kind++)
      for (int k = 0; k < 12; k++) begin
        bit write = (k % 2) == 0;
        bit [31:0] value = rnd();
        memory_normal();
        random_state();
        tick(pick(0, 6));
        // align the transfer to an vif.axi_clk edge so that k walks through its cycles
        while (now() % 2 != 0) tick();
        phase = $sformatf("%s reset %0d cycles into an AXI %s", kind == 0 ? "core" : kind == 1 ? "AXI" : "both", k,
                          write ? "write" : "read");
        id = axi_post(write, A_TEN + 28, value, 4'hF, 0, 0, 0, now() + 1);
        tick(k);
        quiesce_issue();
        // the AXI reset starts at an vif.axi_clk edge and lasts two vif.axi_clk cycles
        if (kind != 0) while (now() % 2 != 0) tick();
        if (kind != 1) vif.rst_n = 1'b0;
        if (kind != 0) vif.axi_rst_n = 1'b0;
        tick(4);
        vif.rst_n = 1'b1;
        vif.axi_rst_n = 1'b1;
        axi_wait(id);
        phase = {phase, $sformatf(", accepted at edge %0d, answered %s at edge %0d, E0 %0d, R0 %0d", axi_accept_edge.exists(id) ? axi_accept_edge[id] : -1,
                                  axi_dropped.exists(id) ? "never" : axi_response[id] == 2'b10 ? "SLVERR" : "OKAY",
                                  axi_response_edge.exists(id) ? axi_response_edge[id] : -1, core_e0, core_r0)};
        tick(8);
        if (kind == 1) begin
          bit [31:0] v;
          axi_read(A_TEN + 28, v);
          model.ten[7] = v;
          model.ten_unsure[7] = 1'b0;
          returns_held = 1'b0;
          drain();
          while (model.depth[6] != 0) begin
            join_(6, 32'h77);
            drain();
          end
          for (int w = 0; w < WARPS; w++) set_ten(w, '1);
          axi_expect(A_DEPTH);
        end else begin
          returns_held = 1'b0;
          after_core_reset(k % WARPS);
        end
      end
    memory_normal();
    probe(OP_FMA, "FMA");
  endtask

  // random mix

  task test_random();
    memory_normal();
    for (int w = 0; w < WARPS; w++) begin
      setup_warp(w);
      for (int r = 1; r <= 11; r++) load_random(w, r, 32'h0B00_0000 + 32'(w * 8192 + r * 128), pick(0, 200));
    end
    drain();
    for (int round = 0; round < 10; round++) begin
      a_hold_percent = pick(0, 40);
      a_stretch = pick(1, 30);
      w_hold_percent = pick(0, 40);
      w_stretch = pick(1, 30);
      r_hold_percent = pick(0, 40);
      r_stretch = pick(1, 30);
      return_max = pick(1, 30);
      return_reorder = chance(50);
      return_split = pick(0, 40);
      return_merge = pick(0, 40);
      return_duplicate = pick(0, 20);
      for (int w = 0; w < WARPS; w++) set_ten(w, chance(30) ? 32'hFFFF_FFFF : (chance(50) ? rnd() : rnd() & rnd() & rnd()));
      for (int w = 0; w < 3; w++) begin
        void'(issue(op2(OP_ANDI, w, 12, 15, 0, 0, 32'h4 << pick(0, 4))));
        branch(w, 12, 32'(round));
      end
      random_ops(80, WARPS, 1'b1, 32'h0C00_0000 + 32'(round * 16384));
      for (int w = 0; w < 3; w++) begin
        join_(w, 32'(round));
        join_(w, 32'(round));
      end
      drain(60000);
    end
    memory_normal();
    for (int w = 0; w < WARPS; w++) set_ten(w, '1);
    for (int w = 0; w < WARPS; w++)
      for (int r = 1; r <= 11; r++) store(w, r, 32'h0D00_0000 + 32'(w * 8192 + r * 128));
    drain();
    check_counters();
    probe(OP_FMA, "FMA");
  endtask

  task run_test();
    $display("test %s", test_name);
    phase = test_name;
    case (test_name)
      "workload": test_workload();
      "fma": test_fma();
      "alu": test_alu();
      "masks": test_masks();
      "latency": test_latency();
      "mem": test_mem();
      "memrate": test_memrate();
      "branch": test_branch();
      "axi": test_axi();
      "reset": test_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask
