// The nets of release 1.1's final netlist that the release 1.2 fix reads, each as the expression of release
// 1.1's RTL registers that it must carry. make eco-1-2-step-fix-nets proves the netlist's cone of each net equal
// to it. Registers go by their netlist names, with the hierarchy's dots as underscores.
module fix_nets (
  input  logic [255:0] u_csr_counter,
  input  logic [255:0] u_csr_ten,
  input  logic [31:0]  u_rstack_depth,
  input  logic [23:0]  u_csr_sticky,
  input  logic         u_csr_op_valid,
  input  logic         u_reset_core_up,
  input  logic         u_csr_op_write,
  input  logic [9:0]   u_csr_op_word,
  input  logic [3:0]   u_csr_op_wstrb,
  input  logic [31:0]  u_csr_op_wdata,
  input  logic [3:0]   u_reset_core_rst,
  output logic         eco_net_324,
  output logic         eco_net_328,
  output logic         eco_net_289,
  output logic         eco_net_286,
  output logic         eco_net_283,
  output logic         eco_net_341,
  output logic         eco_net_345,
  output logic         eco_net_590,
  output logic         eco_net_908,
  output logic         eco_net_584,
  output logic         eco_net_306,
  output logic         eco_net_314,
  output logic         eco_net_297,
  output logic         eco_net_299,
  output logic         eco_net_294,
  output logic         eco_net_1422,
  output logic         net7215,
  output logic         _001634_,
  output logic         _001660_,
  output logic         eco_tap_net_36,
  output logic         _029410_,
  output logic         _048258_,
  output logic         _048385_,
  output logic         _070904_,
  output logic         _061871_,
  output logic         eco_net_512
);

  logic [7:0][31:0] counter;
  logic [7:0][31:0] ten;
  logic             read;

  assign counter = u_csr_counter;
  assign ten     = u_csr_ten;
  assign read    = ~u_csr_op_write;

  // counter terms: AND or NAND of a run of bits
  assign eco_net_324  = &counter[0][7:0];
  assign eco_net_328  = &counter[0][31:8];
  assign eco_net_289  = &counter[1][7:0];
  assign eco_net_286  = &counter[1][23:16];
  assign eco_net_283  = ~&{counter[1][31:24], counter[1][15:8]};
  assign eco_net_341  = ~&counter[2][7:0];
  assign eco_net_345  = ~&counter[2][31:8];
  assign eco_net_590  = ~&counter[3][7:0];
  assign eco_net_908  = ~&counter[3][31:8];
  assign eco_net_584  = ~&counter[4];
  assign eco_net_306  = &counter[5][7:0];
  assign eco_net_314  = &counter[5][31:8];
  assign eco_net_297  = &counter[6][7:0];
  assign eco_net_299  = &counter[6][23:16];
  assign eco_net_294  = ~&{counter[6][31:24], counter[6][15:8]};
  assign eco_net_1422 = ~&counter[7];

  // STATUS write, its strobe and data bit, and the core reset
  assign net7215        = u_csr_op_valid & u_reset_core_up & u_csr_op_write & (u_csr_op_word == 10'h001);
  assign _001634_       = ~u_csr_op_wstrb[3];
  assign _001660_       = ~u_csr_op_wdata[25];
  assign eco_tap_net_36 = ~u_reset_core_rst[3];
  assign _029410_       = u_reset_core_rst[3];

  // read selects of STATUS and ID, low when selected
  assign _048258_ = ~(read & (u_csr_op_word == 10'h001));
  assign _048385_ = ~(read & (u_csr_op_word == 10'h000));

  // read data bits 25 and 9 of release 1.1, low when set (bit 25 of ID is 1, bit 9 is 0; STATUS bit 25 is 0)
  assign _070904_ = ~(read & ((u_csr_op_word == 10'h000)
                            | ((u_csr_op_word >= 10'h004) & (u_csr_op_word <= 10'h00b) & ten[u_csr_op_word[2:0] - 3'd4][25])
                            | ((u_csr_op_word == 10'h010) & u_rstack_depth[25])
                            | ((u_csr_op_word >= 10'h020) & (u_csr_op_word <= 10'h027) & counter[u_csr_op_word[2:0]][25])));
  assign _061871_ = ~(read & (((u_csr_op_word == 10'h001) & u_csr_sticky[9])
                            | ((u_csr_op_word >= 10'h004) & (u_csr_op_word <= 10'h00b) & ten[u_csr_op_word[2:0] - 3'd4][9])
                            | ((u_csr_op_word == 10'h010) & u_rstack_depth[9])
                            | ((u_csr_op_word >= 10'h020) & (u_csr_op_word <= 10'h027) & counter[u_csr_op_word[2:0]][9])));

  // bit 8's ID factor, which the fix replaces by a second connection of another input of the same AND
  assign eco_net_512 = ~(read & (u_csr_op_word == 10'h000));

endmodule
