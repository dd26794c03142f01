kind = "block"
kit = "asap7"
# a ceiling for the size check, twice the planned size of about 80,000 cells, because synthesis
# settings alone move the count by half; the planned size itself is measured by the project
cells = 160000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeregfile_64x64 = 0.5

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.356
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# issue channel and mask return, west edge
[[timing.port]]
name = "iss_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "msk_*"
modes = ["func"]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# memory channels, south edge
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# AXI4-Lite on axi_clk, west edge
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports in func, beside the issue interface
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# clock ports in func
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# throughput of a fully active instruction at P = 4, from the sustained workload
[[goal]]
figure = "bench_max_full_issue_cycles"
max = 8

# fixed latency from operand read to write-back, every operation
[[goal]]
figure = "bench_max_writeback_latency_max"
max = 10

[[goal]]
figure = "bench_min_writeback_latency_min"
min = 10

[[goal]]
figure = "writeback_latency_spread"
value = "bench_max_writeback_latency_max - bench_min_writeback_latency_min"
max = 0

# outline fixed at RTL freeze: die 214.272 x 134.730 um, from 63% starting utilization at 1.6:1
[[goal]]
figure = "die_area_um2"
max = 28869
