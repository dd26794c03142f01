input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '@TOP@'
verilog_design2_top: '@TOP@'
liberty_files: [@LIBERTY@]
registers: paired
clock: ['clk', 'axi_clk']
search: points
threads: @THREADS@
budget_wall_s: @BUDGET@
report_json: report.json
log_file: eqcheck.log
