module axi_core_up (
  (* gclk *) input logic formal_clock,

  input  logic        rst_n_next,
  input  logic        axi_rst_n_next,
  input  logic        awvalid_next,
  input  logic [11:0] awaddr_next,
  input  logic        wvalid_next,
  input  logic [31:0] wdata_next,
  input  logic [3:0]  wstrb_next,
  input  logic        bready_next,
  input  logic        arvalid_next,
  input  logic [11:0] araddr_next,
  input  logic        rready_next,
  input  logic        ack_next,
  input  logic [31:0] ack_rdata_next
);

  // four steps per axi_clk period, axi_clk rising with every second clk edge
  logic [1:0] phase = 2'd0;
  logic       clk;
  logic       axi_clk;

  always_ff @(posedge formal_clock) begin
    phase <= phase + 2'd1;
  end

  assign clk = phase[0];
  assign axi_clk = phase[0] ^ phase[1];

  // inputs change after the edges of their own clock, as from registers
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bready = 1'b0;
  logic        s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rready = 1'b0;
  logic        ack = 1'b0;
  logic [31:0] ack_rdata;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    ack <= ack_next;
    ack_rdata <= ack_rdata_next;
  end

  always_ff @(posedge axi_clk) begin
    axi_rst_n <= axi_rst_n_next;
    s_axi_awvalid <= awvalid_next;
    s_axi_awaddr <= awaddr_next;
    s_axi_wvalid <= wvalid_next;
    s_axi_wdata <= wdata_next;
    s_axi_wstrb <= wstrb_next;
    s_axi_bready <= bready_next;
    s_axi_arvalid <= arvalid_next;
    s_axi_araddr <= araddr_next;
    s_axi_rready <= rready_next;
  end

  // each reset low for at least its minimum length: four clk cycles, two axi_clk cycles
  logic [2:0] core_low = 3'd0;
  logic [1:0] axi_low = 2'd0;

  always_ff @(posedge clk) begin
    core_low <= rst_n ? 3'd0 : (core_low == 3'd7 ? 3'd7 : core_low + 3'd1);
  end

  always_ff @(posedge axi_clk) begin
    axi_low <= axi_rst_n ? 2'd0 : (axi_low == 2'd3 ? 2'd3 : axi_low + 2'd1);
  end

  always_comb begin
    if (!rst_n && rst_n_next) assume (core_low >= 3'd3);
    if (!axi_rst_n && axi_rst_n_next) assume (axi_low >= 2'd1);
  end

  // the design
  logic core_up;
  logic core_start;
  logic axi_rst;
  logic req;

  vl_reset u_reset (
    .clk         (clk),
    .axi_clk     (axi_clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .core_rst_s1 (),
    .core_rst    (),
    .dp_rst      (),
    .core_run    (),
    .core_up     (core_up),
    .core_start  (core_start),
    .axi_rst     (axi_rst)
  );

  vl_axi u_axi (
    .axi_clk       (axi_clk),
    .axi_rst       (axi_rst),
    .axi_rst_n     (axi_rst_n),
    .core_up       (core_up),
    .core_start    (core_start),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .req           (req),
    .req_write     (),
    .req_addr      (),
    .req_wdata     (),
    .req_wstrb     (),
    .ack           (ack),
    .ack_rdata     (ack_rdata)
  );

  // judged once both resets of the start have acted, since the front end is not defined before
  logic started = 1'b0;

  always_ff @(posedge axi_clk) begin
    if (axi_rst && !rst_n) started <= 1'b1;
  end

  // the else arms of 'else if (core_up)' for a held write and a held read, in any step
  logic waiting;

  assign waiting = ~req & ~ack & ~core_start & ~core_up;

  always_comb begin
    if (started) assert (!(waiting && u_axi.aw_held && u_axi.w_held && !u_axi.write_doomed));
    if (started) assert (!(waiting && u_axi.ar_held && !u_axi.aw_held && !u_axi.w_held && !u_axi.read_doomed));
  end

endmodule
