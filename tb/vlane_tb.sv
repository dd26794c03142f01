`timescale 1ns / 1ps

interface vl_tb_if;
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic iss_valid;
  logic iss_ready;
  logic [63:0] iss_data;
  logic msk_valid;
  logic [2:0] msk_warp;
  logic [31:0] msk_mask;
  logic msk_vote;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic mem_a_valid;
  logic mem_a_ready;
  logic [127:0] mem_a_addr;
  logic [2:0] mem_a_warp;
  logic [3:0] mem_a_reg;
  logic mem_a_store;
  logic [2:0] mem_a_entry;
  logic [19:0] mem_a_thread;
  logic [3:0] mem_a_slot_valid;
  logic mem_w_valid;
  logic mem_w_ready;
  logic [127:0] mem_w_data;
  logic mem_r_valid;
  logic mem_r_ready;
  logic [127:0] mem_r_data;
  logic [2:0] mem_r_entry;
  logic [19:0] mem_r_thread;
  logic [3:0] mem_r_slot_valid;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
endinterface

import vl_model_pkg::*;

class vl_bench;
  virtual vl_tb_if vif;
  real period_ns = 0.678;
  longint edge_no = 0;

  // values driven for the next cycle
  bit d_iss_valid = 0;
  bit [63:0] d_iss_data = 0;
  bit d_s_axi_awvalid = 0;
  bit [11:0] d_s_axi_awaddr = 0;
  bit d_s_axi_wvalid = 0;
  bit [31:0] d_s_axi_wdata = 0;
  bit [3:0] d_s_axi_wstrb = 0;
  bit d_s_axi_bready = 0;
  bit d_s_axi_arvalid = 0;
  bit [11:0] d_s_axi_araddr = 0;
  bit d_s_axi_rready = 0;
  bit d_mem_a_ready = 0;
  bit d_mem_w_ready = 0;
  bit d_mem_r_valid = 0;
  bit [127:0] d_mem_r_data = 0;
  bit [2:0] d_mem_r_entry = 0;
  bit [19:0] d_mem_r_thread = 0;
  bit [3:0] d_mem_r_slot_valid = 0;

  function new(virtual vl_tb_if vif);
    int seed = 0;
    this.vif = vif;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    model = new();
    // readings that the specification leaves open, for trying the others
    if ($test$plusargs("every_group_blocks")) model.every_group_blocks_returns = 1'b1;
    if ($test$plusargs("sourceless_free")) model.sourceless_waits_busy = 1'b0;
    void'($value$plusargs("return_start=%d", model.return_start));
    void'($value$plusargs("force_wait=%d", model.force_wait));
    // another expected latency, to see the latency check fail
    void'($value$plusargs("latency_expect=%d", latency_expected));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'h2545F4914F6CDD1D);
    void'(rnd());
    d_mem_a_ready = 1'b1;
    d_mem_w_ready = 1'b1;
  endfunction


  function longint axi_edge_at_or_after(longint e);
    return (e % 2 == 1) ? e : e + 1;
  endfunction

  // random numbers

  longint unsigned rng_state = 64'h9E3779B97F4A7C15;

  function int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function int pick(int lo, int hi);
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  // errors and figures

  int error_count = 0;
  string phase = "start";
  longint trace_from = -1;
  longint trace_to = -1;
  string test_name;

  function void fail(string text);
    error_count++;
    if (error_count <= 200) $display("error: cycle %0d (%s): %s", edge_no - 1, phase, text);
  endfunction

  int latency_min = 1000;
  int latency_max = -1;
  int latency_expected = 10;
  int latency_misses = 0;

  function void note_latency(string what, int value);
    $display("latency %s %0d", what, value);
    if (value < latency_min) latency_min = value;
    if (value > latency_max) latency_max = value;
    if (value != latency_expected) begin
      latency_misses++;
      fail($sformatf("%s writes back %0d cycles after its operand read, not %0d", what, value, latency_expected));
    end
  endfunction

  // model and the state of the ports

  vl_lane model;
  longint first_e0 = -1;
  longint ignore_until = 64'h7FFFFFFFFFFFFFFF;
  longint core_e0 = -1;
  longint core_r0 = -1;
  bit rst_seen = 1'b1;
  longint axi_e0 = -1;
  longint axi_r0 = -1;
  bit axi_rst_seen = 1'b1;
  int core_resets = 0;

  typedef struct {
    longint at = 0;
    int warp = 0;
    bit [31:0] mask = 0;
    bit vote = 0;
  } mask_seen_t;
  mask_seen_t mask_log[$];

  // issue driver

  typedef struct {
    bit [63:0] word = 0;
    longint not_before = 0;
    bit exact = 0;
    bit free = 0;
    int tag = 0;
  } issue_t;

  issue_t issue_q[$];
  issue_t presented;
  bit presenting = 0;
  int next_tag = 0;
  longint reg_ok[WARPS][REGS];
  int reg_wait[WARPS][REGS];
  int mask_wait[WARPS];
  bit issue_pause = 0;
  longint tag_cycle[int];
  vl_instr tag_instr[int];
  longint accepts[$];
  bit accepts_full[$];

  typedef struct {
    int warp = 0;
    int rd = 0;
    longint accepted = 0;
  } writer_t;
  writer_t writers[$];

  function int issue(bit [63:0] word, longint not_before = 0, bit exact = 1'b0, bit free = 1'b0);
    issue_t it;
    it.word = word;
    it.not_before = not_before;
    it.exact = exact;
    it.free = free;
    it.tag = next_tag++;
    issue_q.push_back(it);
    return it.tag;
  endfunction

  function bit issue_allowed(issue_t it, longint e);
    int w = 0;
    bit [15:0] touched = 0;
    if (e < it.not_before) return 1'b0;
    if (it.free) return 1'b1;
    w = int'(it.word[8:6]);
    if (mask_wait[w] != 0) return 1'b0;
    touched = regs_read(it.word) | regs_written(it.word);
    for (int r = 0; r < REGS; r++)
      if (touched[r] && (reg_wait[w][r] != 0 || e < reg_ok[w][r])) return 1'b0;
    return 1'b1;
  endfunction

  function void driver_reset();
    writers.delete();
    foreach (mask_wait[w]) mask_wait[w] = 0;
    foreach (reg_wait[w, r]) begin
      reg_wait[w][r] = 0;
      reg_ok[w][r] = 0;
    end
  endfunction

  // memory unit

  bit [31:0] memory[bit [29:0]];
  int a_hold_percent = 0;
  int a_stretch = 1;
  int a_low_left = 0;
  int w_hold_percent = 0;
  int w_stretch = 1;
  int w_low_left = 0;
  int r_hold_percent = 0;
  int r_stretch = 1;
  int r_low_left = 0;
  int return_min = 1;
  int return_max = 4;
  bit return_reorder = 0;
  int return_split = 0;
  int return_merge = 0;
  int return_duplicate = 0;
  bit returns_held = 0;
  int store_pairs = 0;
  int data_first = 0;
  int load_beats = 0;

  typedef struct {
    int entry = 0;
    int slot = 0;
    int thread = 0;
    bit [31:0] data = 0;
    longint ready_at = 0;
    int beat = 0;
    int load = 0;
  } return_slot_t;
  return_slot_t return_pool[$];
  return_slot_t return_sent[$];
  int beat_serial = 0;

  typedef struct {
    bit [127:0] address = 0;
    bit [3:0] valid = 0;
  } store_address_t;
  store_address_t store_addresses[$];
  bit [127:0] store_data[$];

  typedef struct {
    int entry = 0;
    bit [19:0] thread = 0;
    bit [3:0] valid = 0;
    bit [127:0] data = 0;
    longint at = 0;
  } inject_t;
  inject_t injects[$];

  function bit [31:0] memory_read(bit [31:0] address);
    if (memory.exists(address[31:2])) return memory[address[31:2]];
    return address * 32'h9E3779B1 ^ 32'h5A5A0F0F;
  endfunction

  function void memory_reset();
    return_pool.delete();
    return_sent.delete();
    store_addresses.delete();
    store_data.delete();
  endfunction

  function void memory_pair();
    while (store_addresses.size() != 0 && store_data.size() != 0) begin
      store_address_t a = store_addresses.pop_front();
      bit [127:0] d = store_data.pop_front();
      for (int k = 0; k < PIPES; k++)
        if (a.valid[k]) memory[a.address[32*k+2 +: 30]] = d[32*k +: 32];
      store_pairs++;
    end
  endfunction

  function bit memory_idle();
    return return_pool.size() == 0 && !vif.mem_r_valid && store_addresses.size() == 0 && store_data.size() == 0 &&
           injects.size() == 0;
  endfunction

  // each open cycle starts a held-off stretch with the given chance
  function bit stretch_gate(int percent, int stretch, ref int left);
    if (left > 0) begin
      left--;
      return 1'b0;
    end
    if (percent > 0)
      if (chance(percent)) begin
        left = pick(0, stretch - 1);
        return 1'b0;
      end
    return 1'b1;
  endfunction

  // builds the next load-return beat from the slots that are due
  function bit build_return(longint e, output int entry, output bit [19:0] thread, output bit [3:0] valid,
                                      output bit [127:0] data);
    int due[$];
    int chosen[$];
    int first = 0;
    int beat = 0;
    bit [3:0] used = 0;
    entry = 0;
    thread = '0;
    valid = '0;
    data = '0;
    foreach (return_pool[i])
      if (return_pool[i].ready_at <= e) due.push_back(i);
    if (due.size() == 0) return 1'b0;
    first = return_reorder ? due[pick(0, due.size() - 1)] : due[0];
    entry = return_pool[first].entry;
    beat = return_pool[first].beat;
    used = '0;
    foreach (due[j])
      if (return_pool[due[j]].entry == entry && return_pool[due[j]].beat == beat) chosen.push_back(due[j]);
    if (chosen.size() > 1 && chance(return_split)) begin
      int keep[$];
      foreach (chosen[j])
        if (chance(50)) keep.push_back(chosen[j]);
      if (keep.size() == 0) keep.push_back(chosen[0]);
      chosen = keep;
    end
    foreach (chosen[j]) used[return_pool[chosen[j]].slot] = 1'b1;
    if (chance(return_merge))
      foreach (due[j]) begin
        return_slot_t s = return_pool[due[j]];
        if (s.entry == entry && s.beat != beat && !used[s.slot]) begin
          chosen.push_back(due[j]);
          used[s.slot] = 1'b1;
        end
      end
    foreach (chosen[j]) begin
      return_slot_t s = return_pool[chosen[j]];
      valid[s.slot] = 1'b1;
      thread[5*s.slot +: 5] = 5'(s.thread);
      data[32*s.slot +: 32] = s.data;
    end
    // a duplicate of a slot of the same load already sent, while the load still has slots to come
    if (chance(return_duplicate) && return_pool.size() > chosen.size()) begin
      int load_id = return_pool[chosen[0]].load;
      bit more = 1'b0;
      foreach (return_pool[i])
        if (return_pool[i].load == load_id && !(i inside {chosen})) more = 1'b1;
      if (more)
        foreach (return_sent[i])
          if (return_sent[i].load == load_id && !valid[return_sent[i].slot]) begin
            bit twice = 1'b0;
            for (int k = 0; k < PIPES; k++)
              if (valid[k] && int'(thread[5*k +: 5]) == return_sent[i].thread) twice = 1'b1;
            if (!twice) begin
              valid[return_sent[i].slot] = 1'b1;
              thread[5*return_sent[i].slot +: 5] = 5'(return_sent[i].thread);
              data[32*return_sent[i].slot +: 32] = ~return_sent[i].data;
              break;
            end
          end
    end
    chosen.sort();
    for (int j = chosen.size() - 1; j >= 0; j--) begin
      return_sent.push_back(return_pool[chosen[j]]);
      return_pool.delete(chosen[j]);
    end
    while (return_sent.size() > 64) void'(return_sent.pop_front());
    return 1'b1;
  endfunction

  // AXI4-Lite master

  typedef struct {
    bit write = 0;
    bit [11:0] address = 0;
    bit [31:0] data = 0;
    bit [3:0] strobe = 0;
    int a_delay = 0;
    int w_delay = 0;
    int response_delay = 0;
    longint start_edge = 0;
    int id = 0;
  } axi_t;

  axi_t axi_writes[$];
  axi_t axi_reads[$];
  int axi_serial = 0;
  bit axi_finished[int];
  bit axi_dropped[int];
  bit [1:0] axi_response[int];
  bit [31:0] axi_data[int];
  longint axi_accept_edge[int];
  longint axi_aw_edge[int];
  longint axi_w_edge[int];
  longint axi_response_edge[int];
  bit [31:0] axi_expect_before[int];

  bit wr_on = 0;
  axi_t wr;
  bit aw_done = 0;
  bit w_done = 0;
  int aw_left = 0;
  int w_left = 0;
  int b_left = 0;
  longint wr_start = 0;
  bit rd_on = 0;
  axi_t rd;
  bit ar_done = 0;
  int ar_left = 0;
  int r_left = 0;
  longint rd_start = 0;
  bit bvalid_seen = 0;
  bit rvalid_seen = 0;

  function int axi_post(bit write, bit [11:0] address, bit [31:0] data = 0, bit [3:0] strobe = 4'hF,
                                  int a_delay = 0, int w_delay = 0, int response_delay = 0, longint start_edge = 0);
    axi_t t;
    t.write = write;
    t.address = address;
    t.data = data;
    t.strobe = strobe;
    t.a_delay = a_delay;
    t.w_delay = w_delay;
    t.response_delay = response_delay;
    t.start_edge = start_edge;
    t.id = axi_serial++;
    if (write) axi_writes.push_back(t);
    else axi_reads.push_back(t);
    return t.id;
  endfunction

  // a core reset reached a transfer accepted at edge a and answered at edge b
  function bit core_reset_between(longint a, longint b);
    if (core_e0 < 0 || core_e0 > b) return 1'b0;
    return core_r0 <= core_e0 || core_r0 + 4 > a;
  endfunction

  function bit axi_ready_held(longint s);
    longint a1 = 0;
    longint a2 = 0;
    bit low = 0;
    low = 1'b0;
    if (core_e0 >= 0) begin
      a1 = axi_edge_at_or_after(core_e0 + 1);
      a2 = (core_r0 > core_e0) ? axi_edge_at_or_after(core_r0 + 4) : 64'h7FFFFFFFFFFFFFFF;
      if (s >= a1 && s < a2) low = 1'b1;
    end
    if (axi_e0 >= 0) begin
      a2 = (axi_r0 > axi_e0) ? axi_r0 + 2 : 64'h7FFFFFFFFFFFFFFF;
      if (s >= axi_e0 && s < a2) low = 1'b1;
    end
    return low;
  endfunction

  function void axi_edge();
    begin : axi_engine
    longint e = 0;
    e = edge_no;

    // ready outputs held low around resets
    if (e >= 3 && axi_ready_held(e - 2))
      if (vif.s_axi_awready !== 1'b0 || vif.s_axi_wready !== 1'b0 || vif.s_axi_arready !== 1'b0)
        fail($sformatf("AXI ready high in the axi_clk cycle from edge %0d, inside a reset", e - 2));

    if (vif.axi_rst_n === 1'b0 && axi_rst_seen) axi_e0 = e;
    if (vif.axi_rst_n === 1'b1 && !axi_rst_seen && axi_e0 >= 0) axi_r0 = e;
    axi_rst_seen = vif.axi_rst_n;

    if (vif.axi_rst_n !== 1'b1) begin
      if (wr_on) begin
        axi_dropped[wr.id] = 1'b1;
        axi_finished[wr.id] = 1'b1;
        wr_on = 1'b0;
      end
      if (rd_on) begin
        axi_dropped[rd.id] = 1'b1;
        axi_finished[rd.id] = 1'b1;
        rd_on = 1'b0;
      end
      bvalid_seen = 1'b0;
      rvalid_seen = 1'b0;
      d_s_axi_awvalid = 1'b0;
      d_s_axi_wvalid = 1'b0;
      d_s_axi_bready = 1'b0;
      d_s_axi_arvalid = 1'b0;
      d_s_axi_rready = 1'b0;
    end else begin
      // write
      if (bvalid_seen && vif.s_axi_bvalid !== 1'b1 && axi_e0 < e - 4) fail("bvalid dropped before its handshake");
      if (wr_on) begin
        if (vif.s_axi_awvalid && vif.s_axi_awready === 1'b1) begin
          aw_done = 1'b1;
          axi_aw_edge[wr.id] = e;
        end
        if (vif.s_axi_wvalid && vif.s_axi_wready === 1'b1) begin
          w_done = 1'b1;
          axi_w_edge[wr.id] = e;
        end
        if (vif.s_axi_bvalid === 1'b1 && !(aw_done && w_done) && !(vif.s_axi_awvalid && vif.s_axi_awready) && !(vif.s_axi_wvalid && vif.s_axi_wready))
          fail("bvalid before the write was accepted");
        if (aw_done && w_done && !axi_accept_edge.exists(wr.id)) begin
          axi_accept_edge[wr.id] = e;
          if (wr.address >= A_TEN && wr.address < A_TEN + 32) model.ten_unsure[(wr.address - A_TEN) / 4] = 1'b1;
        end
        if (vif.s_axi_bready && vif.s_axi_bvalid === 1'b1) begin
          axi_response[wr.id] = vif.s_axi_bresp;
          axi_response_edge[wr.id] = e;
          axi_finished[wr.id] = 1'b1;
          if (wr.address >= A_TEN && wr.address < A_TEN + 32) model.ten_unsure[(wr.address - A_TEN) / 4] = 1'b0;
          if (vif.s_axi_bresp == 2'b00 && !core_reset_between(axi_accept_edge[wr.id], e)) model.csr_write(wr.address, wr.data, wr.strobe);
          if (vif.s_axi_bresp == 2'b10 && !core_reset_between(axi_accept_edge[wr.id], e))
            fail($sformatf("SLVERR on a write to %h accepted at edge %0d with no core reset (last E0 %0d)", wr.address, axi_accept_edge[wr.id], core_e0));
          if (vif.s_axi_bresp != 2'b00 && vif.s_axi_bresp != 2'b10) fail($sformatf("bresp %b", vif.s_axi_bresp));
          wr_on = 1'b0;
        end
        if (wr_on && e - wr_start > 600) begin
          fail($sformatf("AXI write to %h never answered", wr.address));
          wr_on = 1'b0;
          axi_finished[wr.id] = 1'b1;
          axi_dropped[wr.id] = 1'b1;
        end
      end
      bvalid_seen = vif.s_axi_bvalid === 1'b1 && !vif.s_axi_bready;
      if (!wr_on && axi_writes.size() != 0 && e >= axi_writes[0].start_edge) begin
        wr = axi_writes.pop_front();
        wr_on = 1'b1;
        aw_done = 1'b0;
        w_done = 1'b0;
        aw_left = wr.a_delay;
        w_left = wr.w_delay;
        b_left = wr.response_delay;
        wr_start = e;
      end
      if (wr_on) begin
        if (!aw_done) begin
          if (aw_left == 0) begin
            d_s_axi_awvalid = 1'b1;
            d_s_axi_awaddr = wr.address;
          end else aw_left--;
        end else d_s_axi_awvalid = 1'b0;
        if (!w_done) begin
          if (w_left == 0) begin
            d_s_axi_wvalid = 1'b1;
            d_s_axi_wdata = wr.data;
            d_s_axi_wstrb = wr.strobe;
          end else w_left--;
        end else d_s_axi_wvalid = 1'b0;
        if (aw_done && w_done) begin
          if (b_left == 0) d_s_axi_bready = 1'b1;
          else b_left--;
        end else d_s_axi_bready = 1'b0;
      end else begin
        d_s_axi_awvalid = 1'b0;
        d_s_axi_wvalid = 1'b0;
        d_s_axi_bready = 1'b0;
      end

      // read
      if (rvalid_seen && vif.s_axi_rvalid !== 1'b1 && axi_e0 < e - 4) fail("rvalid dropped before its handshake");
      if (rd_on) begin
        if (vif.s_axi_arvalid && vif.s_axi_arready === 1'b1) begin
          ar_done = 1'b1;
          axi_accept_edge[rd.id] = e;
          axi_expect_before[rd.id] = model.csr_read(rd.address);
        end
        if (vif.s_axi_rvalid === 1'b1 && !ar_done) fail("rvalid before the read was accepted");
        if (vif.s_axi_rready && vif.s_axi_rvalid === 1'b1) begin
          axi_response[rd.id] = vif.s_axi_rresp;
          axi_data[rd.id] = vif.s_axi_rdata;
          axi_response_edge[rd.id] = e;
          axi_finished[rd.id] = 1'b1;
          if (vif.s_axi_rresp == 2'b10 && vif.s_axi_rdata !== 32'h0) fail("SLVERR read with nonzero data");
          if (vif.s_axi_rresp == 2'b10 && !core_reset_between(axi_accept_edge[rd.id], e))
            fail($sformatf("SLVERR on a read of %h accepted at edge %0d with no core reset (last E0 %0d)", rd.address, axi_accept_edge[rd.id], core_e0));
          if (vif.s_axi_rresp != 2'b00 && vif.s_axi_rresp != 2'b10) fail($sformatf("rresp %b", vif.s_axi_rresp));
          rd_on = 1'b0;
        end
        if (rd_on && e - rd_start > 600) begin
          fail($sformatf("AXI read of %h never answered", rd.address));
          rd_on = 1'b0;
          axi_finished[rd.id] = 1'b1;
          axi_dropped[rd.id] = 1'b1;
        end
      end
      rvalid_seen = vif.s_axi_rvalid === 1'b1 && !vif.s_axi_rready;
      if (!rd_on && axi_reads.size() != 0 && e >= axi_reads[0].start_edge) begin
        rd = axi_reads.pop_front();
        rd_on = 1'b1;
        ar_done = 1'b0;
        ar_left = rd.a_delay;
        r_left = rd.response_delay;
        rd_start = e;
      end
      if (rd_on) begin
        if (!ar_done) begin
          if (ar_left == 0) begin
            d_s_axi_arvalid = 1'b1;
            d_s_axi_araddr = rd.address;
          end else ar_left--;
          d_s_axi_rready = 1'b0;
        end else begin
          d_s_axi_arvalid = 1'b0;
          if (r_left == 0) d_s_axi_rready = 1'b1;
          else r_left--;
        end
      end else begin
        d_s_axi_arvalid = 1'b0;
        d_s_axi_rready = 1'b0;
      end
    end
  end

  endfunction

  // core-side engine: checks the ports against the model, steps it and drives the next cycle

  function void core_edge();
    begin : engine
    longint c = 0;
    bit check_ready = 0;
    bit check_out = 0;
    bit iss_fire = 0;
    bit a_fire = 0;
    bit w_fire = 0;
    bit r_fire = 0;
    vl_mask_event me;
    string why;
    bit next_valid = 0;
    int entry = 0;
    bit [19:0] thread = 0;
    bit [3:0] valid = 0;
    bit [127:0] data = 0;

    c = edge_no - 1;
    check_ready = first_e0 >= 0 && c >= first_e0;
    check_out = c >= ignore_until;
    iss_fire = vif.iss_valid && vif.iss_ready === 1'b1;
    a_fire = vif.mem_a_valid === 1'b1 && vif.mem_a_ready;
    w_fire = vif.mem_w_valid === 1'b1 && vif.mem_w_ready;
    r_fire = vif.mem_r_valid && vif.mem_r_ready === 1'b1;
    if (model.cycle != c) fail($sformatf("model at cycle %0d", model.cycle));

    // outputs of this cycle
    if (check_ready) begin
      if (vif.iss_ready !== model.ready) begin
        string held = "empty";
        if (model.hold != null) held = $sformatf("instruction %0d op %h", model.hold.id, model.hold.op);
        fail($sformatf("iss_ready %b, model %b (holding %s, decision %s, waiting %s)", vif.iss_ready, model.ready, held,
                       model.decision.name(), model.waiting.name()));
        if (vif.iss_ready === 1'b0 || vif.iss_ready === 1'b1) model.follow(vif.iss_ready);
      end
      if (core_e0 >= 0 && c >= core_e0 && (core_r0 <= core_e0 || c < core_r0 + 3) && vif.mem_r_ready !== 1'b0)
        fail("mem_r_ready high during a core reset");
      if (core_r0 > core_e0 && c == core_r0 + 3 && vif.mem_r_ready !== 1'b1) fail("mem_r_ready low at R0 + 3");
    end
    if (check_out) begin
      me = model.mask_now();
      if (me != null) begin
        bit [31:0] expect_mask;
        bit [31:0] unknown;
        expect_mask = model.mask_value(me.instr);
        unknown = me.instr.op == OP_JOIN ? '0 : me.instr.taken_unknown;
        if (vif.msk_valid !== 1'b1 || vif.msk_warp !== 3'(me.instr.warp) || vif.msk_vote !== (me.instr.op == OP_VOTE) ||
            (((vif.msk_mask ^ expect_mask) & ~unknown) != 0) || $isunknown(vif.msk_mask))
          fail($sformatf("mask of instruction %0d (op %h warp %0d decided %0d): valid %b warp %0d vote %b mask %h, expected warp %0d vote %b mask %h",
                         me.instr.id, me.instr.op, me.instr.warp, me.instr.decided[me.instr.mask_slot], vif.msk_valid, vif.msk_warp,
                         vif.msk_vote, vif.msk_mask, me.instr.warp, me.instr.op == OP_VOTE, expect_mask));
      end else if (vif.msk_valid !== 1'b0) begin
        fail($sformatf("msk_valid %b with no result due (warp %0d mask %h)", vif.msk_valid, vif.msk_warp, vif.msk_mask));
      end
      if (vif.mem_a_valid !== 1'b0) begin
        if (vif.mem_a_valid !== 1'b1) fail("mem_a_valid unknown");
        else if (model.queue_a.size() == 0) fail("mem_a_valid with no beat due");
        else if (model.queue_a[0].ready_at > c)
          fail($sformatf("mem_a_valid before cycle D + 13 of its group (%0d)", model.queue_a[0].ready_at));
      end
      if (vif.mem_w_valid !== 1'b0) begin
        if (vif.mem_w_valid !== 1'b1) fail("mem_w_valid unknown");
        else if (model.queue_w.size() == 0) fail("mem_w_valid with no beat due");
        else if (model.queue_w[0].ready_at > c)
          fail($sformatf("mem_w_valid before cycle D + 13 of its group (%0d)", model.queue_w[0].ready_at));
      end
      if (vif.msk_valid === 1'b1) begin
        mask_seen_t m;
        m.at = c;
        m.warp = int'(vif.msk_warp);
        m.mask = vif.msk_mask;
        m.vote = vif.msk_vote;
        mask_log.push_back(m);
        if (mask_wait[vif.msk_warp] > 0) mask_wait[vif.msk_warp]--;
      end
    end

    // memory handshakes
    if (check_out && a_fire) begin
      int load_id = -1;
      if (model.queue_a.size() != 0)
        if (model.queue_a[0].load != null) load_id = model.queue_a[0].load.id;
      why = model.take_address(vif.mem_a_addr, int'(vif.mem_a_warp), int'(vif.mem_a_reg), vif.mem_a_store, int'(vif.mem_a_entry), vif.mem_a_thread,
                               vif.mem_a_slot_valid);
      if (why != "") fail(why);
      if (vif.mem_a_store) begin
        store_address_t s;
        s.address = vif.mem_a_addr;
        s.valid = vif.mem_a_slot_valid;
        store_addresses.push_back(s);
      end else begin
        int delay = pick(return_min, return_max);
        load_beats++;
        for (int k = 0; k < PIPES; k++)
          if (vif.mem_a_slot_valid[k]) begin
            return_slot_t s;
            s.entry = int'(vif.mem_a_entry);
            s.slot = k;
            s.thread = int'(vif.mem_a_thread[5*k +: 5]);
            s.data = memory_read(vif.mem_a_addr[32*k +: 32]);
            s.ready_at = c + 1 + delay;
            s.beat = beat_serial;
            s.load = load_id;
            return_pool.push_back(s);
          end
        beat_serial++;
      end
    end
    if (check_out && w_fire) begin
      why = model.take_data(vif.mem_w_data);
      if (why != "") fail(why);
      if (store_addresses.size() == 0) data_first++;
      store_data.push_back(vif.mem_w_data);
    end
    memory_pair();
    if (r_fire && check_ready) model.take_return(int'(vif.mem_r_entry), vif.mem_r_thread, vif.mem_r_slot_valid, vif.mem_r_data);

    if (trace_from <= c && c <= trace_to)
      $display("trace %0d: iss %b%b %h | model ready %b dec %s last %b wait %s credits %0d buffer %0d | a %b%b st %b e %0d sv %b | w %b%b | r %b%b e %0d sv %b | msk %b",
               c, vif.iss_valid, vif.iss_ready, vif.iss_data[15:0], model.ready, model.decision.name(), model.decision_last,
               model.waiting.name(), model.credits_used, model.returns.size(), vif.mem_a_valid, vif.mem_a_ready, vif.mem_a_store, vif.mem_a_entry,
               vif.mem_a_slot_valid, vif.mem_w_valid, vif.mem_w_ready, vif.mem_r_valid, vif.mem_r_ready, vif.mem_r_entry,
               vif.mem_r_slot_valid, vif.msk_valid);

    // step the model
    model.finish(iss_fire && check_ready, vif.iss_data);
    while (model.errors.size() != 0) fail(model.errors.pop_front());
    if (iss_fire && check_ready) begin
      if (!presenting) fail("handshake with nothing presented");
      tag_cycle[presented.tag] = c;
      tag_instr[presented.tag] = model.hold;
      accepts.push_back(c);
      accepts_full.push_back(1'b0);
      if (presented.exact && c != presented.not_before)
        fail($sformatf("instruction accepted in cycle %0d, planned for %0d", c, presented.not_before));
      if (op_writes(presented.word[5:0])) begin
        writer_t wr_;
        wr_.warp = int'(presented.word[8:6]);
        wr_.rd = int'(presented.word[12:9]);
        wr_.accepted = c;
        writers.push_back(wr_);
        reg_wait[wr_.warp][wr_.rd]++;
      end
      if (presented.word[5:0] inside {OP_BRA, OP_JOIN, OP_VOTE}) mask_wait[presented.word[8:6]]++;
      presenting = 1'b0;
    end
    if (vif.iss_ready === 1'b1)
      for (int i = writers.size() - 1; i >= 0; i--)
        if (writers[i].accepted < c) begin
          if (reg_ok[writers[i].warp][writers[i].rd] < c + 10) reg_ok[writers[i].warp][writers[i].rd] = c + 10;
          reg_wait[writers[i].warp][writers[i].rd]--;
          writers.delete(i);
        end

    // resets sampled at the edge that ends this cycle
    if (vif.rst_n === 1'b0 && rst_seen) begin
      core_e0 = c + 1;
      core_resets++;
      if (first_e0 < 0) first_e0 = c + 1;
      model.reset_enter(c + 1);
      ignore_until = c + 1 + 3;
      memory_reset();
      driver_reset();
    end
    if (vif.rst_n === 1'b1 && !rst_seen && core_e0 >= 0) begin
      core_r0 = c + 1;
      model.reset_leave(c + 1);
    end
    rst_seen = vif.rst_n;

    model.decide();

    // issue channel for the next cycle
    if (presenting && presented.exact && c + 1 > presented.not_before)
      fail($sformatf("instruction planned for cycle %0d not accepted", presented.not_before));
    next_valid = presenting;
    if (!presenting && !issue_pause && issue_q.size() != 0 && issue_allowed(issue_q[0], c + 1)) begin
      presented = issue_q.pop_front();
      presenting = 1'b1;
      next_valid = 1'b1;
      if (presented.exact && c + 1 != presented.not_before)
        fail($sformatf("instruction planned for cycle %0d presented in %0d", presented.not_before, c + 1));
    end
    d_iss_valid = next_valid;
    d_iss_data = next_valid ? presented.word : 64'h0;

    // memory unit for the next cycle
    d_mem_a_ready = stretch_gate(a_hold_percent, a_stretch, a_low_left);
    d_mem_w_ready = stretch_gate(w_hold_percent, w_stretch, w_low_left);
    if (vif.mem_r_valid && !r_fire && c + 1 != core_e0) begin
      // hold the beat
    end else begin
      d_mem_r_valid = 1'b0;
      d_mem_r_entry = '0;
      d_mem_r_thread = '0;
      d_mem_r_slot_valid = '0;
      d_mem_r_data = '0;
      if (injects.size() != 0 && injects[0].at <= c + 1) begin
        inject_t j = injects.pop_front();
        d_mem_r_valid = 1'b1;
        d_mem_r_entry = 3'(j.entry);
        d_mem_r_thread = j.thread;
        d_mem_r_slot_valid = j.valid;
        d_mem_r_data = j.data;
      end else if (!returns_held) begin
        if (stretch_gate(r_hold_percent, r_stretch, r_low_left))
          if (build_return(c + 1, entry, thread, valid, data)) begin
            d_mem_r_valid = 1'b1;
            d_mem_r_entry = 3'(entry);
            d_mem_r_thread = thread;
            d_mem_r_slot_valid = valid;
            d_mem_r_data = data;
          end
      end
    end
  end

  endfunction

  // test program tasks, run at the falling edge

  task tick(int n = 1);
    repeat (n) @(negedge vif.clk);
  endtask

  function longint now();
    return edge_no;
  endfunction

  function bit [63:0] op2(bit [5:0] op, int w, int rd, int ra, int rb = 0, int rc = 0, bit [31:0] imm = 0);
    return encode(op, w, rd, ra, rb, rc, imm);
  endfunction

  task wait_tag(int tag);
    longint start = now();
    while (!tag_cycle.exists(tag)) begin
      tick();
      if (now() - start > 5000) begin
        fail($sformatf("instruction %0d never accepted", tag));
        return;
      end
    end
  endtask

  task drain(int limit = 20000);
    longint start = now();
    while (!(issue_q.size() == 0 && !presenting && model.quiet() && memory_idle() && !wr_on && !rd_on &&
             axi_writes.size() == 0 && axi_reads.size() == 0)) begin
      tick();
      if (now() - start > limit) begin
        fail($sformatf("lane did not drain (queue %0d, holding %0d, pipe %0d, a %0d, w %0d, loads %0d, returns %0d, pool %0d, mem_a %b%b, mem_w %b%b)",
                       issue_q.size(), model.hold != null, model.pipe.size(), model.queue_a.size(), model.queue_w.size(),
                       model.loads.size(), model.returns.size(), return_pool.size(), vif.mem_a_valid, vif.mem_a_ready,
                       vif.mem_w_valid, vif.mem_w_ready));
        $display("BENCH FAIL");
        $finish;
      end
    end
    tick(2);
  endtask

  // lets the presented instruction go and empties the queue, so that nothing is presented when a reset starts
  task quiesce_issue();
    issue_pause = 1'b1;
    while (presenting) tick();
    issue_q.delete();
    issue_pause = 1'b0;
  endtask

  task axi_wait(int id);
    while (!axi_finished.exists(id)) tick();
  endtask

  task axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, int a_delay = 0, int w_delay = 0,
                           int response_delay = 0);
    int id = 0;
    id = axi_post(1'b1, address, data, strobe, a_delay, w_delay, response_delay);
    axi_wait(id);
    if (axi_dropped.exists(id) || axi_response[id] != 2'b00) fail($sformatf("AXI write to %h answered %b", address, axi_response[id]));
  endtask

  task axi_read(bit [11:0] address, output bit [31:0] data, input int a_delay = 0, input int response_delay = 0);
    int id = 0;
    id = axi_post(1'b0, address, 0, 4'hF, a_delay, 0, response_delay);
    axi_wait(id);
    if (axi_dropped.exists(id) || axi_response[id] != 2'b00) fail($sformatf("AXI read of %h answered %b", address, axi_response[id]));
    data = axi_data[id];
  endtask

  // reads a register and compares it with the model; counts of cycles get a tolerance
  task axi_expect(bit [11:0] address, bit [31:0] care = 32'hFFFFFFFF, int tolerance = 0);
    int id = 0;
    bit [31:0] got = 0;
    bit [31:0] want = 0;
    bit [31:0] earlier = 0;
    id = axi_post(1'b0, address);
    axi_wait(id);
    if (axi_dropped.exists(id) || axi_response[id] != 2'b00) begin
      fail($sformatf("AXI read of %h answered %b", address, axi_response[id]));
      return;
    end
    got = axi_data[id];
    want = model.csr_read(address);
    earlier = axi_expect_before[id];
    if (tolerance != 0) begin
      longint diff = longint'(got) - longint'(want);
      if (diff > tolerance || diff < -tolerance) fail($sformatf("register %h reads %0d, model %0d", address, got, want));
    end else if (((got ^ want) & (got ^ earlier) & care) != 0) begin
      // a bit that changed between the read's acceptance and its answer may show either value
      fail($sformatf("register %h reads %h, model %h", address, got, want));
    end
  endtask

  task set_ten(int w, bit [31:0] m);
    axi_write(A_TEN + 12'(4 * w), m);
  endtask

  task check_counters();
    for (int i = 0; i < 7; i++) axi_expect(A_CNT + 12'(4 * i));
    axi_expect(A_CNT + 12'(4 * CNT_CYCLE), '1, 40);
  endtask

  // r15 = 4 * thread index, the address offset of every load and store
  task setup_warp(int w);
    void'(issue(op2(OP_TID, w, 15, 0, 0, 0, 0)));
    void'(issue(op2(OP_SLLI, w, 15, 15, 0, 0, 2)));
  endtask

  task fill(bit [31:0] base, bit [31:0] values[THREADS]);
    for (int t = 0; t < THREADS; t++) memory[30'((base >> 2) + t)] = values[t];
  endtask

  function void store(int w, int r, bit [31:0] base);
    void'(issue(op2(OP_ST, w, 0, 15, r, 0, base)));
  endfunction

  function void load(int w, int r, bit [31:0] base);
    void'(issue(op2(OP_LD, w, r, 15, 0, 0, base)));
  endfunction

  task memory_normal();
    a_low_left = 0;
    w_low_left = 0;
    r_low_left = 0;
    a_stretch = 1;
    w_stretch = 1;
    r_stretch = 1;
    a_hold_percent = 0;
    w_hold_percent = 0;
    r_hold_percent = 0;
    return_min = 1;
    return_max = 4;
    return_reorder = 1'b0;
    return_split = 0;
    return_merge = 0;
    return_duplicate = 0;
    returns_held = 1'b0;
  endtask

  // floating-point operands with special values, subnormals and near-cancelling exponents
  function bit [31:0] random_float(int kind);
    bit [31:0] x = rnd();
    case (kind % 10)
      0: return {x[31], 8'h00, x[22:0]};
      1: return {x[31], 8'hFF, 23'h0};
      2: return {x[31], 31'h0};
      3: return {x[31], 8'hFF, x[22:0] | 23'h1};
      4: return {x[31], 8'(pick(1, 4)), x[22:0]};
      5: return {x[31], 8'(pick(250, 254)), x[22:0]};
      default: return {x[31], 8'(pick(100, 154)), x[22:0]};
    endcase
  endfunction

  // latency probe

  // r1, r2, r3 and imm of a probe, tried in this order
  bit [31:0] probe_operands[3][4] = '{'{32'h3FC00000, 32'h40200000, 32'h3F800000, 32'h0000_0101},
                                      '{32'h3FC00000, 32'h3FC00000, 32'h3F800000, 32'h3FC00000},
                                      '{32'h3FC00000, 32'h40000000, 32'h3F800000, 32'h4000_0000}};

  // writes rd with op in warp w on the threads of the enable mask, then a vote reads rd with its decision d cycles
  // after the writer's; both run the same groups, so every thread sees the same distance
  task probe_one(bit [5:0] op, int w, int d, bit delayed, bit [31:0] imm, output bit [31:0] saw_new);
    int tag1 = 0;
    int tag2 = 0;
    longint d1 = 0;
    longint mask_at = 0;
    vl_instr i1;
    bit found = 0;
    void'(issue(op2(OP_LI, w, 12, 0, 0, 0, 0)));
    drain();
    if (delayed) void'(issue(op2(OP_FMA, w, 13, 1, 2, 3)));
    tag1 = issue(op2(op, w, 12, 1, 2, 3, imm));
    wait_tag(tag1);
    i1 = tag_instr[tag1];
    while (i1.first_at < 0) tick();
    d1 = i1.first_at;
    tag2 = issue(op2(OP_VOTE, w, 0, 12), d1 + d - 1, 1'b1, 1'b1);
    wait_tag(tag2);
    drain();
    mask_at = tag_instr[tag2].mask_at;
    found = 1'b0;
    saw_new = '0;
    foreach (mask_log[i])
      if (mask_log[i].at == mask_at && mask_log[i].warp == w && mask_log[i].vote) begin
        found = 1'b1;
        saw_new = mask_log[i].mask;
      end
    if (!found) fail($sformatf("probe of op %h: no vote mask in cycle %0d", op, mask_at));
    if (tag_instr[tag2].first_at != d1 + d) fail("probe vote not decided at the planned cycle");
  endtask

  // sweeps the dependent's decision from 8 to 13 cycles after the writer's; the write lands between the last
  // decision that sees the old value and the first that sees the new one, in every thread of the mask
  task probe(bit [5:0] op, string what, int w = 7, bit delayed = 1'b1, int lo = 8, int hi = 13,
             bit [31:0] threads = 32'hFFFF_FFFF);
    bit [31:0] seen[int];
    int first_new[THREADS];
    int latency = 0;
    int choice = 0;
    bit [31:0] operand[4];
    bit [3:0] pipes = 0;
    bit [7:0] banks = 0;
    bit [31:0] groups[$];
    phase = {"probe of ", what};

    // operands r1, r2, r3 and imm whose result is not zero in any enabled thread, since the vote reads zero as old
    choice = -1;
    foreach (probe_operands[i]) begin
      bit zero = 1'b0;
      for (int t = 0; t < THREADS; t++)
        if (threads[t] && execute(op, probe_operands[i][0], probe_operands[i][1], probe_operands[i][2], probe_operands[i][3], t) == 0)
          zero = 1'b1;
      if (!zero && choice < 0) choice = i;
    end
    if (choice < 0) begin
      fail($sformatf("probe of %s: every operand set gives a zero result", what));
      return;
    end
    operand = probe_operands[choice];

    // pipes and banks that the enabled threads run in
    form_groups(threads, groups);
    foreach (groups[g]) begin
      int order[$];
      group_threads(groups[g], order);
      foreach (order[k]) begin
        pipes[k] = 1'b1;
        banks[order[k] % 8] = 1'b1;
      end
    end
    $display("probe %s: operands %h %h %h imm %h, pipes %b, banks %b", what, operand[0], operand[1], operand[2], operand[3],
             pipes, banks);

    set_ten(w, threads);
    void'(issue(op2(OP_LI, w, 1, 0, 0, 0, operand[0])));
    void'(issue(op2(OP_LI, w, 2, 0, 0, 0, operand[1])));
    void'(issue(op2(OP_LI, w, 3, 0, 0, 0, operand[2])));
    drain();
    for (int d = lo; d <= hi; d++) begin
      bit [31:0] s;
      probe_one(op, w, d, delayed, operand[3], s);
      seen[d] = s;
      if ((s & ~threads) != 0) fail($sformatf("probe of %s: vote mask %h outside the enabled threads", what, s));
    end
    latency = -1;
    for (int t = 0; t < THREADS; t++) begin
      if (!threads[t]) continue;
      first_new[t] = -1;
      for (int d = lo; d <= hi; d++)
        if (seen[d][t] && first_new[t] < 0) first_new[t] = d;
      for (int d = lo; d <= hi; d++)
        if (seen[d][t] != (first_new[t] >= 0 && d >= first_new[t]))
          fail($sformatf("probe of %s: thread %0d saw the value at %0d out of order", what, t, d));
      if (first_new[t] < 0) begin
        fail($sformatf("probe of %s: thread %0d never saw the new value", what, t));
      end else if (first_new[t] == lo) begin
        fail($sformatf("probe of %s: thread %0d saw the new value %0d cycles after the write's decision", what, t, lo));
      end else if (latency < 0) begin
        latency = first_new[t] - 1;
        note_latency(what, latency);
      end else if (first_new[t] - 1 != latency) begin
        note_latency($sformatf("%s thread %0d", what, t), first_new[t] - 1);
      end
    end
    set_ten(w, '1);
  endtask

  // the load's address beat leaves when its queue write is done, 10 cycles after its operand read
  task probe_load(int w = 7);
    int tag1 = 0;
    int tag2 = 0;
    vl_instr i1;
    longint beat_at = 0;
    int t = 5;
    phase = "probe of LD";
    memory_normal();
    set_ten(w, 32'h1 << t);
    setup_warp(w);
    void'(issue(op2(OP_LI, w, 12, 0, 0, 0, 0)));
    drain();
    memory[30'((32'h7000 >> 2) + t)] = 32'h1234_5678;
    tag1 = issue(op2(OP_LD, w, 12, 15, 0, 0, 32'h7000));
    tag2 = issue(op2(OP_VOTE, w, 0, 12));
    wait_tag(tag1);
    i1 = tag_instr[tag1];
    while (i1.first_at < 0) tick();
    beat_at = -1;
    while (now() < i1.first_at + 40 && beat_at < 0) begin
      @(posedge vif.clk);
      #(period_ns / 4.0);
      if (vif.mem_a_valid === 1'b1 && vif.mem_a_store === 1'b0) beat_at = edge_no;
    end
    drain();
    if (beat_at < 0) fail("probe of LD: no address beat");
    else note_latency("LD", int'(beat_at - i1.first_at - 3));
    foreach (mask_log[i])
      if (mask_log[i].at == tag_instr[tag2].mask_at && !mask_log[i].mask[t]) fail("vote after a load saw the old value");
    set_ten(w, '1);
  endtask

  // reports the figures and the verdict
  task finish_run();
    drain();
    $display("%0d cycles, %0d instructions", edge_no, accepts.size());
    $display("covered: %0d empty slots, %0d forced, %0d busy waits, %0d credit waits, %0d holds, %0d load beats, %0d return beats, %0d stores, %0d data beats before their address",
             model.counter[CNT_EMPTY], model.forced_slots, model.counter[CNT_BUSY], model.counter[CNT_CREDIT], model.counter[CNT_HOLD],
             load_beats, model.counter[CNT_BEAT], store_pairs, data_first);
    if (latency_max >= 0) begin
      $display("FIGURE writeback_latency_min %0d", latency_min);
      $display("FIGURE writeback_latency_max %0d", latency_max);
    end
    // after the figures, because Verilator stops at the first $error
    if (latency_misses != 0)
      $error("%0d write-back latencies differ from %0d cycles (min %0d, max %0d)", latency_misses, latency_expected,
             latency_min, latency_max);
    if (error_count != 0) begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  `include "vlane_tb_tests.svh"


  task start();
    vif.rst_n = 1'b0;
    vif.axi_rst_n = 1'b0;
    tick(8);
    vif.rst_n = 1'b1;
    vif.axi_rst_n = 1'b1;
    tick(8);
    run_test();
  endtask

endclass

module vlane_tb;
  vl_tb_if bus();
  vl_bench bench;

  vlane dut (
    .clk(bus.clk),
    .axi_clk(bus.axi_clk),
    .rst_n(bus.rst_n),
    .axi_rst_n(bus.axi_rst_n),
    .iss_valid(bus.iss_valid),
    .iss_ready(bus.iss_ready),
    .iss_data(bus.iss_data),
    .msk_valid(bus.msk_valid),
    .msk_warp(bus.msk_warp),
    .msk_mask(bus.msk_mask),
    .msk_vote(bus.msk_vote),
    .s_axi_awvalid(bus.s_axi_awvalid),
    .s_axi_awready(bus.s_axi_awready),
    .s_axi_awaddr(bus.s_axi_awaddr),
    .s_axi_wvalid(bus.s_axi_wvalid),
    .s_axi_wready(bus.s_axi_wready),
    .s_axi_wdata(bus.s_axi_wdata),
    .s_axi_wstrb(bus.s_axi_wstrb),
    .s_axi_bvalid(bus.s_axi_bvalid),
    .s_axi_bready(bus.s_axi_bready),
    .s_axi_bresp(bus.s_axi_bresp),
    .s_axi_arvalid(bus.s_axi_arvalid),
    .s_axi_arready(bus.s_axi_arready),
    .s_axi_araddr(bus.s_axi_araddr),
    .s_axi_rvalid(bus.s_axi_rvalid),
    .s_axi_rready(bus.s_axi_rready),
    .s_axi_rdata(bus.s_axi_rdata),
    .s_axi_rresp(bus.s_axi_rresp),
    .mem_a_valid(bus.mem_a_valid),
    .mem_a_ready(bus.mem_a_ready),
    .mem_a_addr(bus.mem_a_addr),
    .mem_a_warp(bus.mem_a_warp),
    .mem_a_reg(bus.mem_a_reg),
    .mem_a_store(bus.mem_a_store),
    .mem_a_entry(bus.mem_a_entry),
    .mem_a_thread(bus.mem_a_thread),
    .mem_a_slot_valid(bus.mem_a_slot_valid),
    .mem_w_valid(bus.mem_w_valid),
    .mem_w_ready(bus.mem_w_ready),
    .mem_w_data(bus.mem_w_data),
    .mem_r_valid(bus.mem_r_valid),
    .mem_r_ready(bus.mem_r_ready),
    .mem_r_data(bus.mem_r_data),
    .mem_r_entry(bus.mem_r_entry),
    .mem_r_thread(bus.mem_r_thread),
    .mem_r_slot_valid(bus.mem_r_slot_valid),
    .scan_en(bus.scan_en),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out)
  );

  // clocks, axi_clk rises with every odd clk edge
  initial begin
    bench = new(bus);
    bus.clk = 1'b0;
    bus.axi_clk = 1'b0;
    bus.rst_n = 1'b0;
    bus.axi_rst_n = 1'b0;
    bus.scan_en = 1'b0;
    bus.scan_in = '0;
    bench.edge_no = 0;
    fork
      bench.start();
    join_none
    forever begin
      #(bench.period_ns / 2.0);
      bench.edge_no++;
      bus.clk = 1'b1;
      bus.axi_clk = ~bus.axi_clk;
      #(bench.period_ns / 2.0);
      bus.clk = 1'b0;
    end
  end

  always @(posedge bus.clk) begin
    bench.core_edge();
    bus.iss_valid <= bench.d_iss_valid;
    bus.iss_data <= bench.d_iss_data;
    bus.mem_a_ready <= bench.d_mem_a_ready;
    bus.mem_w_ready <= bench.d_mem_w_ready;
    bus.mem_r_valid <= bench.d_mem_r_valid;
    bus.mem_r_data <= bench.d_mem_r_data;
    bus.mem_r_entry <= bench.d_mem_r_entry;
    bus.mem_r_thread <= bench.d_mem_r_thread;
    bus.mem_r_slot_valid <= bench.d_mem_r_slot_valid;
  end

  always @(posedge bus.axi_clk) begin
    bench.axi_edge();
    bus.s_axi_awvalid <= bench.d_s_axi_awvalid;
    bus.s_axi_awaddr <= bench.d_s_axi_awaddr;
    bus.s_axi_wvalid <= bench.d_s_axi_wvalid;
    bus.s_axi_wdata <= bench.d_s_axi_wdata;
    bus.s_axi_wstrb <= bench.d_s_axi_wstrb;
    bus.s_axi_bready <= bench.d_s_axi_bready;
    bus.s_axi_arvalid <= bench.d_s_axi_arvalid;
    bus.s_axi_araddr <= bench.d_s_axi_araddr;
    bus.s_axi_rready <= bench.d_s_axi_rready;
  end

  initial begin
    bus.iss_valid = '0;
    bus.iss_data = '0;
    bus.s_axi_awvalid = '0;
    bus.s_axi_awaddr = '0;
    bus.s_axi_wvalid = '0;
    bus.s_axi_wdata = '0;
    bus.s_axi_wstrb = '0;
    bus.s_axi_bready = '0;
    bus.s_axi_arvalid = '0;
    bus.s_axi_araddr = '0;
    bus.s_axi_rready = '0;
    bus.mem_a_ready = '0;
    bus.mem_w_ready = '0;
    bus.mem_r_valid = '0;
    bus.mem_r_data = '0;
    bus.mem_r_entry = '0;
    bus.mem_r_thread = '0;
    bus.mem_r_slot_valid = '0;
    bus.mem_a_ready = 1'b1;
    bus.mem_w_ready = 1'b1;
  end

  // watchdog
  initial begin
    longint limit = 400000;
    void'($value$plusargs("cycles=%d", limit));
    @(posedge bus.clk);
    while (bench.edge_no < limit) @(posedge bus.clk);
    bench.fail("watchdog: run took too many cycles");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
