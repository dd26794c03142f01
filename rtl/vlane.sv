module vlane #(
  parameter int PIPES = 4
) (
  input  logic          clk,
  input  logic          axi_clk,
  input  logic          rst_n,
  input  logic          axi_rst_n,

  input  logic          iss_valid,
  output logic          iss_ready,
  input  logic [63:0]   iss_data,

  output logic          msk_valid,
  output logic [2:0]    msk_warp,
  output logic [31:0]   msk_mask,
  output logic          msk_vote,

  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,

  output logic          mem_a_valid,
  input  logic          mem_a_ready,
  output logic [127:0]  mem_a_addr,
  output logic [2:0]    mem_a_warp,
  output logic [3:0]    mem_a_reg,
  output logic          mem_a_store,
  output logic [2:0]    mem_a_entry,
  output logic [19:0]   mem_a_thread,
  output logic [3:0]    mem_a_slot_valid,

  output logic          mem_w_valid,
  input  logic          mem_w_ready,
  output logic [127:0]  mem_w_data,

  input  logic          mem_r_valid,
  output logic          mem_r_ready,
  input  logic [127:0]  mem_r_data,
  input  logic [2:0]    mem_r_entry,
  input  logic [19:0]   mem_r_thread,
  input  logic [3:0]    mem_r_slot_valid,

  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  localparam int SLICE_PAIRS = 16 / PIPES;

  // datapath reset clones: one for each slice (its banks and pipe), then write-back and the memory queue
  localparam int WB_RESET = PIPES;
  localparam int MEM_RESET = PIPES + 1;

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // reset trees
  logic                     core_rst_s1;
  logic [3:0]               core_rst;
  logic [PIPES+1:0]         dp_rst;
  logic                     core_run;
  logic                     core_up;
  logic                     core_start;
  logic                     axi_rst;

  vl_reset #(
    .CONTROL_CLONES  (4),
    .DATAPATH_CLONES (PIPES + 2)
  ) u_reset (
    .clk         (clk),
    .axi_clk     (axi_clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .core_rst_s1 (core_rst_s1),
    .core_rst    (core_rst),
    .dp_rst      (dp_rst),
    .core_run    (core_run),
    .core_up     (core_up),
    .core_start  (core_start),
    .axi_rst     (axi_rst)
  );

  // holding register and load table
  logic                     hold_valid;
  logic [5:0]               hold_op;
  logic [2:0]               hold_warp;
  logic [3:0][7:0]          hold_warp_copy;
  logic [3:0]               hold_rd;
  logic [3:0]               hold_ra;
  logic [3:0]               hold_rb;
  logic [3:0]               hold_rc;
  logic [31:0]              hold_imm;
  logic [1:0]               dec_nsrc;
  logic                     dec_mem;
  logic                     dec_ld;
  logic                     dec_bra;
  logic                     dec_empty;
  logic                     hold_done;
  logic                     alloc;
  logic [31:0]              alloc_mask;
  logic [2:0]               alloc_entry;
  logic                     ilk_dep;
  logic                     ilk_dep_next;
  logic                     lt_full;
  logic                     lt_full_next;
  logic                     lr_wr_valid;
  logic [2:0]               lr_wr_entry;
  logic [31:0]              lr_wr_threads;
  logic [7:0]               lt_valid;
  logic [7:0][2:0]          lt_warp;
  logic [7:0][3:0]          lt_rd;
  logic [7:0][31:0]         lt_out;

  vl_issue u_issue (
    .clk            (clk),
    .rst            (core_rst[0]),
    .iss_valid      (iss_valid),
    .iss_ready      (iss_ready),
    .iss_data       (iss_data),
    .hold_valid     (hold_valid),
    .hold_op        (hold_op),
    .hold_warp      (hold_warp),
    .hold_warp_copy (hold_warp_copy),
    .hold_rd        (hold_rd),
    .hold_ra        (hold_ra),
    .hold_rb        (hold_rb),
    .hold_rc        (hold_rc),
    .hold_imm       (hold_imm),
    .dec_nsrc       (dec_nsrc),
    .dec_mem        (dec_mem),
    .dec_ld         (dec_ld),
    .dec_bra        (dec_bra),
    .dec_empty      (dec_empty),
    .hold_done      (hold_done),
    .alloc          (alloc),
    .alloc_mask     (alloc_mask),
    .alloc_entry    (alloc_entry),
    .ilk_dep        (ilk_dep),
    .ilk_dep_next   (ilk_dep_next),
    .lt_full        (lt_full),
    .lt_full_next   (lt_full_next),
    .lr_wr_valid    (lr_wr_valid),
    .lr_wr_entry    (lr_wr_entry),
    .lr_wr_threads  (lr_wr_threads),
    .lt_valid       (lt_valid),
    .lt_warp        (lt_warp),
    .lt_rd          (lt_rd),
    .lt_out         (lt_out)
  );

  // slot decision and broadcast
  logic [7:0][31:0]                  top_next;
  logic [7:0][31:0]                  ten_next;
  logic [7:0]                        ten_block;
  logic                              force_req;
  logic                              force_ack;
  logic                              cr_return;
  logic                              grp_slot;
  logic                              grp_group;
  logic [5:0]                        grp_op;
  logic [2:0]                        grp_warp;
  logic [3:0]                        grp_rd;
  logic [31:0]                       grp_imm;
  logic [31:0]                       grp_tmask;
  logic [31:0]                       grp_amask;
  logic                              grp_last;
  logic                              grp_trail;
  logic [2:0]                        grp_entry;
  logic [PIPES-1:0][SLICE_PAIRS-1:0] cl_read;
  logic [PIPES-1:0][6:0]             cl_row_a;
  logic [PIPES-1:0][6:0]             cl_row_b;
  logic [PIPES-1:0][6:0]             cl_row_c;
  logic [PIPES-1:0][1:0]             cl_nsrc;
  logic [PIPES-1:0]                  cl_pvalid;
  logic [PIPES-1:0][4:0]             cl_tid;
  logic [PIPES-1:0][5:0]             cl_op;
  logic [PIPES-1:0][2:0]             cl_warp;
  logic [PIPES-1:0][3:0]             cl_rd;
  logic [PIPES-1:0][31:0]            cl_imm;
  logic [PIPES-1:0][2:0]             cl_entry;
  logic                              sel_busy;
  logic                              ev_instr;
  logic                              ev_group;
  logic                              ev_empty;
  logic                              ev_busy;
  logic                              ev_credit;
  logic                              ev_hold;

  vl_select #(
    .PIPES (PIPES)
  ) u_select (
    .clk            (clk),
    .rst            (core_rst[1]),
    .rst_n          (rst_n),
    .core_run       (core_run),
    .iss_valid      (iss_valid),
    .iss_ready      (iss_ready),
    .hold_valid     (hold_valid),
    .hold_op        (hold_op),
    .hold_warp      (hold_warp),
    .hold_warp_copy (hold_warp_copy),
    .hold_rd        (hold_rd),
    .hold_ra        (hold_ra),
    .hold_rb        (hold_rb),
    .hold_rc        (hold_rc),
    .hold_imm       (hold_imm),
    .dec_nsrc       (dec_nsrc),
    .dec_mem        (dec_mem),
    .dec_ld         (dec_ld),
    .dec_bra        (dec_bra),
    .dec_empty      (dec_empty),
    .hold_done      (hold_done),
    .ilk_dep        (ilk_dep),
    .ilk_dep_next   (ilk_dep_next),
    .lt_full        (lt_full),
    .lt_full_next   (lt_full_next),
    .alloc_entry    (alloc_entry),
    .alloc          (alloc),
    .alloc_mask     (alloc_mask),
    .top_next       (top_next),
    .ten_next       (ten_next),
    .ten_block      (ten_block),
    .force_req      (force_req),
    .force_ack      (force_ack),
    .cr_return      (cr_return),
    .grp_slot       (grp_slot),
    .grp_group      (grp_group),
    .grp_op         (grp_op),
    .grp_warp       (grp_warp),
    .grp_rd         (grp_rd),
    .grp_imm        (grp_imm),
    .grp_tmask      (grp_tmask),
    .grp_amask      (grp_amask),
    .grp_last       (grp_last),
    .grp_trail      (grp_trail),
    .grp_entry      (grp_entry),
    .cl_read        (cl_read),
    .cl_row_a       (cl_row_a),
    .cl_row_b       (cl_row_b),
    .cl_row_c       (cl_row_c),
    .cl_nsrc        (cl_nsrc),
    .cl_pvalid      (cl_pvalid),
    .cl_tid         (cl_tid),
    .cl_op          (cl_op),
    .cl_warp        (cl_warp),
    .cl_rd          (cl_rd),
    .cl_imm         (cl_imm),
    .cl_entry       (cl_entry),
    .sel_busy       (sel_busy),
    .ev_instr       (ev_instr),
    .ev_group       (ev_group),
    .ev_empty       (ev_empty),
    .ev_busy        (ev_busy),
    .ev_credit      (ev_credit),
    .ev_hold        (ev_hold)
  );

  // register file
  logic [31:0][31:0]               operand;
  logic [15:0]                     write_enable;
  logic [15:0][6:0]                write_row;
  logic [15:0][1:0]                write_half;
  logic [15:0][1:0][PIPES-1:0]     write_select;
  logic [15:0][1:0][31:0]          beat_word;
  logic [PIPES-1:0][31:0]          pipe_result;

  vl_vrf #(
    .PIPES (PIPES)
  ) u_vrf (
    .clk          (clk),
    .rst          (dp_rst[PIPES-1:0]),
    .scan_en      (scan_en),
    .cl_read      (cl_read),
    .cl_row_a     (cl_row_a),
    .cl_row_b     (cl_row_b),
    .cl_row_c     (cl_row_c),
    .cl_nsrc      (cl_nsrc),
    .operand      (operand),
    .write_enable (write_enable),
    .write_row    (write_row),
    .write_half   (write_half),
    .write_select (write_select),
    .result       (pipe_result),
    .beat_word    (beat_word)
  );

  // pipes
  logic [PIPES-1:0][9:7]           pipe_valid;
  logic [PIPES-1:0][9:7][4:0]      pipe_thread;
  logic [PIPES-1:0]                pipe_condition;
  logic [PIPES-1:0][31:0]          pipe_store;

  for (genvar k = 0; k < PIPES; k++) begin : g_pipe
    vl_pipe u_pipe (
      .clk            (clk),
      .rst            (dp_rst[k]),
      .scan_en        (scan_en),
      .issue_valid    (cl_pvalid[k]),
      .issue_thread   (cl_tid[k]),
      .issue_op       (cl_op[k]),
      .issue_imm      (cl_imm[k]),
      .operand        (operand),
      .late_valid     (pipe_valid[k]),
      .late_thread    (pipe_thread[k]),
      .late_condition (pipe_condition[k]),
      .result         (pipe_result[k]),
      .store_data     (pipe_store[k])
    );
  end

  // write-back
  logic [2:0]                      lr_head_entry;
  logic [3:0][4:0]                 lr_head_thread;
  logic [3:0][31:0]                lr_head_data;
  logic                            lr_candidate_valid;
  logic [2:0]                      lr_candidate_entry;
  logic [3:0][4:0]                 lr_candidate_thread;
  logic [3:0]                      lr_candidate_slot_valid;
  logic                            lr_pop;
  logic                            lr_held_next;
  logic                            beat_valid;
  logic [3:0][31:0]                beat_addr;
  logic [3:0][31:0]                beat_data;
  logic [3:0][4:0]                 beat_thread;
  logic [3:0]                      beat_slot_valid;
  logic [2:0]                      beat_warp;
  logic [3:0]                      beat_reg;
  logic                            beat_store;
  logic [2:0]                      beat_entry;
  logic                            mk_valid;
  logic [5:0]                      mk_op;
  logic [2:0]                      mk_warp;
  logic [31:0]                     mk_imm;
  logic [31:0]                     mk_amask;
  logic [31:0]                     mk_taken;
  logic                            mk_trail;
  logic                            st8_valid;
  logic [5:0]                      st8_op;
  logic [2:0]                      st8_warp;
  logic                            wb_busy;
  logic                            dp_busy;

  vl_wb #(
    .PIPES (PIPES)
  ) u_wb (
    .clk                     (clk),
    .rst                     (dp_rst[WB_RESET]),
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
    .lr_pop                  (lr_pop),
    .lr_held_next            (lr_held_next),
    .write_enable            (write_enable),
    .write_row               (write_row),
    .write_half              (write_half),
    .write_select            (write_select),
    .beat_word               (beat_word),
    .beat_valid              (beat_valid),
    .beat_addr               (beat_addr),
    .beat_data               (beat_data),
    .beat_thread             (beat_thread),
    .beat_slot_valid         (beat_slot_valid),
    .beat_warp               (beat_warp),
    .beat_reg                (beat_reg),
    .beat_store              (beat_store),
    .beat_entry              (beat_entry),
    .mk_valid                (mk_valid),
    .mk_op                   (mk_op),
    .mk_warp                 (mk_warp),
    .mk_imm                  (mk_imm),
    .mk_amask                (mk_amask),
    .mk_taken                (mk_taken),
    .mk_trail                (mk_trail),
    .st8_valid               (st8_valid),
    .st8_op                  (st8_op),
    .st8_warp                (st8_warp),
    .lr_wr_valid             (lr_wr_valid),
    .lr_wr_entry             (lr_wr_entry),
    .lr_wr_threads           (lr_wr_threads),
    .busy                    (wb_busy)
  );

  // memory queue and load-return buffer
  vl_mem u_mem (
    .clk                     (clk),
    .rst                     (dp_rst[MEM_RESET]),
    .rst_n                   (rst_n),
    .core_run                (core_run),
    .beat_valid              (beat_valid),
    .beat_addr               (beat_addr),
    .beat_data               (beat_data),
    .beat_thread             (beat_thread),
    .beat_slot_valid         (beat_slot_valid),
    .beat_warp               (beat_warp),
    .beat_reg                (beat_reg),
    .beat_store              (beat_store),
    .beat_entry              (beat_entry),
    .mem_a_valid             (mem_a_valid),
    .mem_a_ready             (mem_a_ready),
    .mem_a_addr              (mem_a_addr),
    .mem_a_warp              (mem_a_warp),
    .mem_a_reg               (mem_a_reg),
    .mem_a_store             (mem_a_store),
    .mem_a_entry             (mem_a_entry),
    .mem_a_thread            (mem_a_thread),
    .mem_a_slot_valid        (mem_a_slot_valid),
    .mem_w_valid             (mem_w_valid),
    .mem_w_ready             (mem_w_ready),
    .mem_w_data              (mem_w_data),
    .mem_r_valid             (mem_r_valid),
    .mem_r_ready             (mem_r_ready),
    .mem_r_data              (mem_r_data),
    .mem_r_entry             (mem_r_entry),
    .mem_r_thread            (mem_r_thread),
    .mem_r_slot_valid        (mem_r_slot_valid),
    .cr_return               (cr_return),
    .force_req               (force_req),
    .force_ack               (force_ack),
    .lr_head_entry           (lr_head_entry),
    .lr_head_thread          (lr_head_thread),
    .lr_head_data            (lr_head_data),
    .lr_candidate_valid      (lr_candidate_valid),
    .lr_candidate_entry      (lr_candidate_entry),
    .lr_candidate_thread     (lr_candidate_thread),
    .lr_candidate_slot_valid (lr_candidate_slot_valid),
    .lr_pop                  (lr_pop),
    .lr_held_next            (lr_held_next),
    .wb_busy                 (wb_busy),
    .dp_busy                 (dp_busy)
  );

  // reconvergence stack and mask return
  logic [7:0][3:0]                 depth;
  logic [7:0]                      ovf_set;
  logic [7:0]                      unf_set;
  logic [7:0]                      tok_set;
  logic                            rs_busy;

  vl_rstack u_rstack (
    .clk       (clk),
    .rst       (core_rst[2]),
    .scan_en   (scan_en),
    .st8_valid (st8_valid),
    .st8_op    (st8_op),
    .st8_warp  (st8_warp),
    .mk_valid  (mk_valid),
    .mk_op     (mk_op),
    .mk_warp   (mk_warp),
    .mk_imm    (mk_imm),
    .mk_amask  (mk_amask),
    .mk_taken  (mk_taken),
    .mk_trail  (mk_trail),
    .msk_valid (msk_valid),
    .msk_warp  (msk_warp),
    .msk_mask  (msk_mask),
    .msk_vote  (msk_vote),
    .top_next  (top_next),
    .depth     (depth),
    .ovf_set   (ovf_set),
    .unf_set   (unf_set),
    .tok_set   (tok_set),
    .rs_busy   (rs_busy)
  );

  // control registers and the AXI4-Lite front end
  logic                            req;
  logic                            req_write;
  logic [11:2]                     req_addr;
  logic [31:0]                     req_wdata;
  logic [3:0]                      req_wstrb;
  logic                            ack;
  logic [31:0]                     ack_rdata;

  vl_csr #(
    .PIPES (PIPES)
  ) u_csr (
    .clk        (clk),
    .rst        (core_rst[3]),
    .core_up    (core_up),
    .req        (req),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_wstrb  (req_wstrb),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .ten_next   (ten_next),
    .ten_block  (ten_block),
    .depth      (depth),
    .ovf_set    (ovf_set),
    .unf_set    (unf_set),
    .tok_set    (tok_set),
    .hold_valid (hold_valid),
    .sel_busy   (sel_busy),
    .lt_valid   (lt_valid),
    .rs_busy    (rs_busy),
    .dp_busy    (dp_busy),
    .ev_instr   (ev_instr),
    .ev_group   (ev_group),
    .ev_empty   (ev_empty),
    .ev_busy    (ev_busy),
    .ev_credit  (ev_credit),
    .ev_hold    (ev_hold),
    .ev_beat    (lr_wr_valid)
  );

  vl_axi u_axi (
    .axi_clk       (axi_clk),
    .axi_rst       (axi_rst),
    .axi_rst_n     (axi_rst_n),
    .core_up       (core_up),
    .core_start    (core_start),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack           (ack),
    .ack_rdata     (ack_rdata)
  );

endmodule
