module vl_csr #(
  parameter int PIPES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             core_up,

  input  logic             req,
  input  logic             req_write,
  input  logic [11:2]      req_addr,
  input  logic [31:0]      req_wdata,
  input  logic [3:0]       req_wstrb,
  output logic             ack,
  output logic [31:0]      ack_rdata,

  output logic [7:0][31:0] ten_next,
  input  logic [7:0]       ten_block,
  input  logic [7:0][3:0]  depth,
  input  logic [7:0]       ovf_set,
  input  logic [7:0]       unf_set,
  input  logic [7:0]       tok_set,

  input  logic             hold_valid,
  input  logic             sel_busy,
  input  logic [7:0]       lt_valid,
  input  logic             rs_busy,
  input  logic             dp_busy,

  input  logic             ev_instr,
  input  logic             ev_group,
  input  logic             ev_empty,
  input  logic             ev_busy,
  input  logic             ev_credit,
  input  logic             ev_hold,
  input  logic             ev_beat
);

  localparam logic [31:0] ID = 32'h564c0000 + 32'(PIPES);

  logic [7:0][31:0] ten;

  // request taken from the AXI domain, performed one cycle later
  logic        op_valid;
  logic        op_write;
  logic [9:0]  op_word;
  logic [31:0] op_wdata;
  logic [3:0]  op_wstrb;
  logic        take;
  logic        perform;
  logic        write;

  logic ten_write;
  logic ten_wait;

  // a thread enable write waits while the selector holds that warp's enables
  assign ten_write = op_write & (op_word >= 10'h004) & (op_word <= 10'h00b);
  assign ten_wait  = ten_write & ten_block[op_word[2:0] - 3'd4];
  assign take      = req & ~ack & ~op_valid & core_up;
  assign perform   = op_valid & core_up & ~ten_wait;
  // only a thread enable write can wait, so the other registers take the write without ten_wait
  assign write     = op_valid & core_up & op_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      ack      <= 1'b0;
    end else begin
      op_valid <= take | (op_valid & core_up & ten_wait);
      // ack also stays high while a request that the AXI front end has dropped in its own reset is still waiting
      ack      <= perform | (ack & req) | (op_valid & ~req);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      op_write <= req_write;
      op_word  <= req_addr;
      op_wdata <= req_wdata;
      op_wstrb <= req_wstrb;
    end
  end

  logic [31:0] byte_mask;

  assign byte_mask = {{8{op_wstrb[3]}}, {8{op_wstrb[2]}}, {8{op_wstrb[1]}}, {8{op_wstrb[0]}}};

  // status
  logic [23:0] sticky;
  logic [23:0] sticky_set;
  logic        busy;

  assign sticky_set = {tok_set, unf_set, ovf_set};
  assign busy       = hold_valid | sel_busy | (|lt_valid) | rs_busy | dp_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= '0;
    end else if (write & (op_word == 10'h001)) begin
      sticky <= (sticky & ~(op_wdata[23:0] & byte_mask[23:0])) | sticky_set;
    end else begin
      sticky <= sticky | sticky_set;
    end
  end

  // thread enables
  for (genvar w = 0; w < 8; w++) begin : g_ten
    always_comb begin
      if (rst) begin
        ten_next[w] = '1;
      end else if (write & (op_word == 10'(4 + w)) & ~ten_block[w]) begin
        ten_next[w] = (ten[w] & ~byte_mask) | (op_wdata & byte_mask);
      end else begin
        ten_next[w] = ten[w];
      end
    end

    always_ff @(posedge clk) begin
      ten[w] <= ten_next[w];
    end
  end

  // event counters: a write wins over the increment of the same cycle
  logic [7:0]       events;
  logic [7:0][31:0] counter;

  assign events = {1'b1, ev_beat, ev_hold, ev_credit, ev_busy, ev_empty, ev_group, ev_instr};

  for (genvar i = 0; i < 8; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        counter[i] <= '0;
      end else if (write & (op_word == 10'(32 + i))) begin
        counter[i] <= (counter[i] & ~byte_mask) | (op_wdata & byte_mask);
      end else if (events[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (op_word) inside
      10'h000: read_value = ID;
      10'h001: read_value = {7'd0, busy, sticky};
      [10'h004:10'h00b]: read_value = ten[op_word[2:0] - 3'd4];
      10'h010: read_value = depth;
      [10'h020:10'h027]: read_value = counter[op_word[2:0]];
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      ack_rdata <= op_write ? 32'd0 : read_value;
    end
  end

endmodule
