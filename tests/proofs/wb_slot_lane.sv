module wb_slot_lane #(
  parameter int PIPES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         iss_valid,
  input  logic                         hold_valid,
  input  logic [5:0]                   hold_op,
  input  logic [2:0]                   hold_warp,
  input  logic [3:0][7:0]              hold_warp_copy,
  input  logic [3:0]                   hold_rd,
  input  logic [3:0]                   hold_ra,
  input  logic [3:0]                   hold_rb,
  input  logic [3:0]                   hold_rc,
  input  logic [31:0]                  hold_imm,
  input  logic [1:0]                   dec_nsrc,
  input  logic                         dec_mem,
  input  logic                         dec_ld,
  input  logic                         dec_bra,
  input  logic                         dec_empty,
  input  logic                         ilk_dep,
  input  logic                         ilk_dep_next,
  input  logic                         lt_full,
  input  logic                         lt_full_next,
  input  logic [2:0]                   alloc_entry,
  input  logic [7:0][31:0]             top_next,
  input  logic [7:0][31:0]             ten_next,
  input  logic                         force_req,
  input  logic                         cr_return,

  input  logic [31:0][31:0]            operand

);

  // reset tree, its modules at their default parameters because they are read apart from this harness
  logic                   core_rst_s1;
  logic [3:0]             core_rst;
  logic [7:0]             dp_rst;
  logic                   core_run;

  vl_reset u_reset (
    .clk         (clk),
    .axi_clk     (clk),
    .rst_n       (rst_n),
    .axi_rst_n   (1'b1),
    .core_rst_s1 (core_rst_s1),
    .core_rst    (core_rst),
    .dp_rst      (dp_rst),
    .core_run    (core_run),
    .core_up     (),
    .core_start  (),
    .axi_rst     ()
  );

  // selector, its inputs free
  logic                              grp_slot;
  logic [5:0]                        grp_op;
  logic [2:0]                        grp_warp;
  logic [3:0]                        grp_rd;
  logic [31:0]                       grp_imm;
  logic                              grp_last;
  logic                              grp_trail;
  logic [2:0]                        grp_entry;
  logic [PIPES-1:0]                  cl_pvalid;
  logic [PIPES-1:0][4:0]             cl_tid;
  logic [PIPES-1:0][5:0]             cl_op;
  logic [PIPES-1:0][31:0]            cl_imm;

  vl_select u_select (
    .clk            (clk),
    .rst            (core_rst[1]),
    .rst_n          (rst_n),
    .core_run       (core_run),
    .iss_valid      (iss_valid),
    .iss_ready      (),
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
    .hold_done      (),
    .ilk_dep        (ilk_dep),
    .ilk_dep_next   (ilk_dep_next),
    .lt_full        (lt_full),
    .lt_full_next   (lt_full_next),
    .alloc_entry    (alloc_entry),
    .alloc          (),
    .alloc_mask     (),
    .top_next       (top_next),
    .ten_next       (ten_next),
    .ten_block      (),
    .force_req      (force_req),
    .force_ack      (),
    .cr_return      (cr_return),
    .grp_slot       (grp_slot),
    .grp_group      (),
    .grp_op         (grp_op),
    .grp_warp       (grp_warp),
    .grp_rd         (grp_rd),
    .grp_imm        (grp_imm),
    .grp_tmask      (),
    .grp_amask      (),
    .grp_last       (grp_last),
    .grp_trail      (grp_trail),
    .grp_entry      (grp_entry),
    .cl_read        (),
    .cl_row_a       (),
    .cl_row_b       (),
    .cl_row_c       (),
    .cl_nsrc        (),
    .cl_pvalid      (cl_pvalid),
    .cl_tid         (cl_tid),
    .cl_op          (cl_op),
    .cl_warp        (),
    .cl_rd          (),
    .cl_imm         (cl_imm),
    .cl_entry       (),
    .sel_busy       (),
    .ev_instr       (),
    .ev_group       (),
    .ev_empty       (),
    .ev_busy        (),
    .ev_credit      (),
    .ev_hold        ()
  );

  // pipes
  logic [PIPES-1:0][9:7]      pipe_valid;
  logic [PIPES-1:0][9:7][4:0] pipe_thread;
  logic [PIPES-1:0]           pipe_condition;
  logic [PIPES-1:0][31:0]     pipe_result;
  logic [PIPES-1:0][31:0]     pipe_store;

  for (genvar k = 0; k < PIPES; k++) begin : g_pipe
    vl_pipe u_pipe (
      .clk            (clk),
      .rst            (dp_rst[k]),
      .scan_en        (1'b0),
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

  // slot line of the write-back, index the cycle plus one, on the write-back's reset
  logic [10:0] slot;

  always_ff @(posedge clk) begin
    if (dp_rst[PIPES]) begin
      slot <= 11'd0;
    end else begin
      slot <= {slot[9:0], grp_slot};
    end
  end

  // a pipe holds a group in cycle 7 only in a slot
  for (genvar k = 0; k < PIPES; k++) begin : g_check
    always_comb begin
      assert (!pipe_valid[k][7] || slot[8]);
    end
  end

endmodule
