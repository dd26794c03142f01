`timescale 1ns/1ps

module vlane_scan_tb;
  `include "vlane_ports.svh"
  `include "chains.svh"

  localparam realtime PERIOD = 5.0;
  // cycles compared on the longest chain after it has filled
  localparam int TAIL = 64;

  vlane dut (.*);

  // shift mode: both clocks at the tester's period, in phase
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = ~clk;
      axi_clk = ~axi_clk;
    end
  end

  bit sent [CHAINS][$];
  int errors [CHAINS];
  int compared [CHAINS];

  // at falling edge n, scan_out shows the bit that went in L rising edges before
  task automatic compare(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      if (CHAIN_LENGTH[chain] == 0 || cycle < CHAIN_LENGTH[chain]) continue;
      expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        if (errors[chain] == 0) begin
          $display("chain %0d: scan_out %b at cycle %0d, expected %b", chain, scan_out[chain], cycle, expected);
        end
        errors[chain]++;
      end
    end
  endtask

  initial begin
    int longest;
    int failed;
    rest_inputs();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    scan_en = 1'b1;

    longest = 0;
    foreach (CHAIN_LENGTH[chain]) longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;

    // shift
    for (int cycle = 0; cycle <= longest + TAIL; cycle++) begin
      @(negedge clk);
      compare(cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1);
        sent[chain].push_back(scan_in[chain]);
      end
    end

    // verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] == 0) begin
        $display("FAIL: chain %0d was not traced", chain);
        failed++;
      end else if (errors[chain] != 0) begin
        $display("FAIL: chain %0d, %0d flops, %0d of %0d bits wrong", chain, CHAIN_LENGTH[chain], errors[chain],
                 compared[chain]);
        failed++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits shifted through", chain, CHAIN_LENGTH[chain], compared[chain]);
      end
    end
    if (failed != 0) $error("FAIL: %0d of %0d chains failed to shift", failed, CHAINS);
    else $display("PASS: %0d chains shift at %0.1f ns", CHAINS, PERIOD);
    $finish;
  end
endmodule
