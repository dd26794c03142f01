`timescale 1ps/1ps

module vlane_xprop_tb;
  `include "vlane_ports.svh"

  localparam int PERIOD = 678;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int TIMEOUT = 64;

  vlane dut (.*);

  // axi_clk rises with every second clk edge
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD / 2);
      clk = 1'b0;
    end
  end

  // control outputs, every one checked in every cycle once the resets are released
  localparam int CONTROLS = 10;
  localparam string NAMES [CONTROLS] = '{"iss_ready", "msk_valid", "mem_a_valid", "mem_w_valid", "mem_r_ready",
      "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};
  wire [CONTROLS-1:0] controls = {s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready,
      mem_r_ready, mem_w_valid, mem_a_valid, msk_valid, iss_ready};

  bit checking;
  int cycle;
  int unknown [CONTROLS];
  int failures;

  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0) $display("%s is %b in cycle %0d after the release", NAMES[index], controls[index], cycle);
          unknown[index]++;
        end
      end
    end
  end

  // waits for an edge of its own clock at which the control output is high
  task automatic wait_for(int index);
    for (int count = 0; count < TIMEOUT; count++) begin
      if (NAMES[index].substr(0, 5) == "s_axi_") @(posedge axi_clk);
      else @(posedge clk);
      if (controls[index] === 1'b1) return;
    end
    $display("no %s within %0d cycles", NAMES[index], TIMEOUT);
    failures++;
  endtask

  task automatic issue(logic [63:0] operation);
    @(negedge clk);
    iss_valid = 1'b1;
    iss_data = operation;
    wait_for(0);
    @(negedge clk);
    iss_valid = 1'b0;
    iss_data = '0;
  endtask

  initial begin
    rest_inputs();
    scan_en = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;

    // a run that does not start from X proves nothing
    #1;
    $display("%0d of %0d control outputs unknown before the first clock edge", $countbits(controls, 1'bx, 1'bz), CONTROLS);
    if (!$isunknown(controls)) failures++;

    // both resets at their minimum: four clk edges, which hold two axi_clk edges
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;

    // idle, then one register read over AXI4-Lite
    repeat (8) @(negedge clk);
    s_axi_arvalid = 1'b1;
    wait_for(8);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    wait_for(9);
    $display("ID read as %h", s_axi_rdata);

    // LI r1 = 1 in warp 0, then a VOTE on r1 once it is written
    issue({32'd1, 7'd0, 4'd0, 4'd0, 4'd0, 4'd1, 3'd0, 6'h1C});
    repeat (16) @(negedge clk);
    issue({32'd0, 7'd0, 4'd0, 4'd0, 4'd1, 4'd0, 3'd0, 6'h3A});
    wait_for(1);
    $display("vote mask %h", msk_mask);
    repeat (8) @(negedge clk);

    // verdict
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0) begin
        $display("FAIL: %s unknown in %0d of %0d cycles", NAMES[index], unknown[index], cycle);
        failures++;
      end
    end
    if (failures != 0) $error("FAIL: %0d faults in %0d cycles after the resets", failures, cycle);
    else $display("PASS: %0d control outputs known in all %0d cycles after the resets", CONTROLS, cycle);
    $finish;
  end
endmodule
