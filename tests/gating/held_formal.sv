// read side of a register-file macro: the data holds until a read, and a read returns any value
module formal_fakeregfile_128x64 (
  input  wire        clk,
  input  wire        read_enable,
  output reg  [63:0] read_data
);

  (* anyseq *) wire [63:0] value;

  always @(posedge clk) begin
    if (read_enable) begin
      read_data <= value;
    end
  end

endmodule

module formal_fakeregfile_64x64 (
  input  wire        clk,
  input  wire        read_enable,
  output reg  [63:0] read_data
);

  (* anyseq *) wire [63:0] value;

  always @(posedge clk) begin
    if (read_enable) begin
      read_data <= value;
    end
  end

endmodule

// Every input is free but the resets, low for the first four edges (the specification's least core reset),
// and scan_en, held low. The gates are checked from the end of that reset on.
module held_formal (
  input wire clk,
  input wire free_rst_n,
  input wire free_axi_rst_n,
  input wire iss_valid,
  input wire [63:0] iss_data,
  input wire s_axi_awvalid,
  input wire [11:0] s_axi_awaddr,
  input wire s_axi_wvalid,
  input wire [31:0] s_axi_wdata,
  input wire [3:0] s_axi_wstrb,
  input wire s_axi_bready,
  input wire s_axi_arvalid,
  input wire [11:0] s_axi_araddr,
  input wire s_axi_rready,
  input wire mem_a_ready,
  input wire mem_w_ready,
  input wire mem_r_valid,
  input wire [127:0] mem_r_data,
  input wire [2:0] mem_r_entry,
  input wire [19:0] mem_r_thread,
  input wire [3:0] mem_r_slot_valid,
  input wire [7:0] scan_in
);

  reg [2:0] edges = 3'd0;

  always @(posedge clk) begin
    if (edges != 3'd4) begin
      edges <= edges + 3'd1;
    end
  end

  wire in_reset = edges != 3'd4;
  wire rst_n = in_reset ? 1'b0 : free_rst_n;
  wire axi_rst_n = in_reset ? 1'b0 : free_axi_rst_n;

  vlane dut (
    .formal_check     (~in_reset),
    .clk              (clk),
    .axi_clk          (1'b0),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .iss_valid        (iss_valid),
    .iss_ready        (),
    .iss_data         (iss_data),
    .msk_valid        (),
    .msk_warp         (),
    .msk_mask         (),
    .msk_vote         (),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (),
    .s_axi_rresp      (),
    .mem_a_valid      (),
    .mem_a_ready      (mem_a_ready),
    .mem_a_addr       (),
    .mem_a_warp       (),
    .mem_a_reg        (),
    .mem_a_store      (),
    .mem_a_entry      (),
    .mem_a_thread     (),
    .mem_a_slot_valid (),
    .mem_w_valid      (),
    .mem_w_ready      (mem_w_ready),
    .mem_w_data       (),
    .mem_r_valid      (mem_r_valid),
    .mem_r_ready      (),
    .mem_r_data       (mem_r_data),
    .mem_r_entry      (mem_r_entry),
    .mem_r_thread     (mem_r_thread),
    .mem_r_slot_valid (mem_r_slot_valid),
    .scan_en          (1'b0),
    .scan_in          (scan_in),
    .scan_out         ()
  );

endmodule
