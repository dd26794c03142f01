module vl_reset #(
  parameter int CONTROL_CLONES = 4,
  parameter int DATAPATH_CLONES = 8
) (
  input  logic                       clk,
  input  logic                       axi_clk,
  input  logic                       rst_n,
  input  logic                       axi_rst_n,
  output logic                       core_rst_s1,
  output logic [CONTROL_CLONES-1:0]  core_rst,
  output logic [DATAPATH_CLONES-1:0] dp_rst,
  output logic                       core_run,
  output logic                       core_up,
  output logic                       core_start,
  output logic                       axi_rst
);

  logic core_rst_s2;

  // core tree
  always_ff @(posedge clk) begin
    core_rst_s1 <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    core_rst_s2 <= core_rst_s1;
  end

  for (genvar i = 0; i < CONTROL_CLONES; i++) begin : g_control
    always_ff @(posedge clk) begin
      core_rst[i] <= core_rst_s2;
    end
  end

  for (genvar i = 0; i < DATAPATH_CLONES; i++) begin : g_datapath
    always_ff @(posedge clk) begin
      dp_rst[i] <= core_rst_s2;
    end
  end

  // high in the cycle after the last edge at which stage 3 still clears the logic
  always_ff @(posedge clk) begin
    core_run <= rst_n & ~core_rst_s1 & ~core_rst_s2;
  end

  // the AXI front end sees the core one edge later than the issue port does
  always_ff @(posedge clk) begin
    core_up <= rst_n & core_run;
  end

  // high for the first two cycles of each core reset, so that an axi_clk edge sees every reset that starts
  always_ff @(posedge clk) begin
    core_start <= ~rst_n & ~(core_rst_s1 & core_rst_s2);
  end

  // axi tree
  always_ff @(posedge axi_clk) begin
    axi_rst <= ~axi_rst_n;
  end

endmodule
