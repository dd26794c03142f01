module vl_axi (
  input  logic        axi_clk,
  input  logic        axi_rst,
  input  logic        axi_rst_n,
  input  logic        core_up,
  input  logic        core_start,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        req,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic        write_doomed;
  logic        read_doomed;
  logic [11:0] aw_addr;
  logic [11:0] ar_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;

  logic aw_take;
  logic w_take;
  logic ar_take;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take  = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr;
    end
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
    if (ar_take) begin
      ar_addr <= s_axi_araddr;
    end
  end

  // an access that is not word aligned goes to 0xffc, where no register is
  function automatic logic [11:2] word_of(input logic [11:0] address);
    return (address[1:0] == 2'd0) ? address[11:2] : '1;
  endfunction

  // next state
  logic        next_aw;
  logic        next_w;
  logic        next_ar;
  logic        next_req;
  logic        next_bvalid;
  logic        next_rvalid;
  logic [1:0]  next_bresp;
  logic [1:0]  next_rresp;
  logic [31:0] next_rdata;
  logic        send_write;
  logic        send_read;
  logic        idle;
  logic        open_ports;

  always_comb begin
    next_aw     = aw_held | aw_take;
    next_w      = w_held | w_take;
    next_ar     = ar_held | ar_take;
    next_req    = req;
    next_bvalid = s_axi_bvalid & ~s_axi_bready;
    next_rvalid = s_axi_rvalid & ~s_axi_rready;
    next_bresp  = s_axi_bresp;
    next_rresp  = s_axi_rresp;
    next_rdata  = s_axi_rdata;
    send_write  = 1'b0;
    send_read   = 1'b0;

    if (req) begin
      // performed, or lost to a core reset
      if (ack | ~core_up) begin
        next_req = 1'b0;
        if (req_write) begin
          next_aw     = 1'b0;
          next_w      = 1'b0;
          next_bvalid = 1'b1;
          next_bresp  = ack ? OKAY : SLVERR;
        end else begin
          next_ar     = 1'b0;
          next_rvalid = 1'b1;
          next_rresp  = ack ? OKAY : SLVERR;
          next_rdata  = ack ? ack_rdata : 32'd0;
        end
      end
    end else if (~ack) begin
      // writes go first
      if (aw_held & w_held) begin
        // a transfer accepted before the core reset reached the front end, or at the edge at which it did,
        // fails; the core_up wait only serves a transfer accepted between two core resets
        if (write_doomed | core_start) begin
          next_aw     = 1'b0;
          next_w      = 1'b0;
          next_bvalid = 1'b1;
          next_bresp  = SLVERR;
        end else if (core_up) begin
          next_req   = 1'b1;
          send_write = 1'b1;
        end
      end else if (ar_held & ~aw_held & ~w_held) begin
        if (read_doomed | core_start) begin
          next_ar     = 1'b0;
          next_rvalid = 1'b1;
          next_rresp  = SLVERR;
          next_rdata  = 32'd0;
        end else if (core_up) begin
          next_req  = 1'b1;
          send_read = 1'b1;
        end
      end
    end

    idle       = ~(next_aw | next_w | next_ar | next_req | next_bvalid | next_rvalid);
    open_ports = axi_rst_n & ~axi_rst & core_up;
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      aw_held      <= 1'b0;
      w_held       <= 1'b0;
      ar_held      <= 1'b0;
      req          <= 1'b0;
      write_doomed <= 1'b0;
      read_doomed  <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_bresp  <= OKAY;
      s_axi_rresp  <= OKAY;
      s_axi_rdata  <= '0;
    end else begin
      aw_held      <= next_aw;
      w_held       <= next_w;
      ar_held      <= next_ar;
      req          <= next_req;
      write_doomed <= (next_aw | next_w) & (write_doomed | (core_start & next_aw & next_w));
      read_doomed  <= next_ar & (read_doomed | (core_start & next_ar));
      s_axi_bvalid <= next_bvalid;
      s_axi_rvalid <= next_rvalid;
      s_axi_bresp  <= next_bresp;
      s_axi_rresp  <= next_rresp;
      s_axi_rdata  <= next_rdata;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (send_write) begin
      req_write <= 1'b1;
      req_addr  <= word_of(aw_addr);
      req_wdata <= w_data;
      req_wstrb <= w_strb;
    end else if (send_read) begin
      req_write <= 1'b0;
      req_addr  <= word_of(ar_addr);
    end
  end

  // one transfer at a time: only the missing half of a write is taken once a transfer has begun
  always_ff @(posedge axi_clk) begin
    s_axi_awready <= open_ports & (idle | (next_w & ~next_aw & ~next_req & ~next_bvalid));
    s_axi_wready  <= open_ports & (idle | (next_aw & ~next_w & ~next_req & ~next_bvalid));
    s_axi_arready <= open_ports & idle;
  end

endmodule
