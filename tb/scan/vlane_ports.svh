logic          clk;
logic          axi_clk;
logic          rst_n;
logic          axi_rst_n;

logic          iss_valid;
wire           iss_ready;
logic [63:0]   iss_data;

wire           msk_valid;
wire  [2:0]    msk_warp;
wire  [31:0]   msk_mask;
wire           msk_vote;

logic          s_axi_awvalid;
wire           s_axi_awready;
logic [11:0]   s_axi_awaddr;
logic          s_axi_wvalid;
wire           s_axi_wready;
logic [31:0]   s_axi_wdata;
logic [3:0]    s_axi_wstrb;
wire           s_axi_bvalid;
logic          s_axi_bready;
wire  [1:0]    s_axi_bresp;
logic          s_axi_arvalid;
wire           s_axi_arready;
logic [11:0]   s_axi_araddr;
wire           s_axi_rvalid;
logic          s_axi_rready;
wire  [31:0]   s_axi_rdata;
wire  [1:0]    s_axi_rresp;

wire           mem_a_valid;
logic          mem_a_ready;
wire  [127:0]  mem_a_addr;
wire  [2:0]    mem_a_warp;
wire  [3:0]    mem_a_reg;
wire           mem_a_store;
wire  [2:0]    mem_a_entry;
wire  [19:0]   mem_a_thread;
wire  [3:0]    mem_a_slot_valid;

wire           mem_w_valid;
logic          mem_w_ready;
wire  [127:0]  mem_w_data;

logic          mem_r_valid;
wire           mem_r_ready;
logic [127:0]  mem_r_data;
logic [2:0]    mem_r_entry;
logic [19:0]   mem_r_thread;
logic [3:0]    mem_r_slot_valid;

logic          scan_en;
logic [7:0]    scan_in;
wire  [7:0]    scan_out;

// no request, every ready high
task automatic rest_inputs();
  iss_valid = 1'b0;
  iss_data = '0;
  s_axi_awvalid = 1'b0;
  s_axi_awaddr = '0;
  s_axi_wvalid = 1'b0;
  s_axi_wdata = '0;
  s_axi_wstrb = '0;
  s_axi_bready = 1'b1;
  s_axi_arvalid = 1'b0;
  s_axi_araddr = '0;
  s_axi_rready = 1'b1;
  mem_a_ready = 1'b1;
  mem_w_ready = 1'b1;
  mem_r_valid = 1'b0;
  mem_r_data = '0;
  mem_r_entry = '0;
  mem_r_thread = '0;
  mem_r_slot_valid = '0;
  scan_in = '0;
endtask
