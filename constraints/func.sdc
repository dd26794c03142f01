# units: ps, fF

# clocks
create_clock -name clk -period 678 [get_ports clk]
# axi_clk is clk divided by two in the cluster and in phase with it, so it rises on every even core edge
create_clock -name axi_clk -period 1356 -waveform {0 678} [get_ports axi_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# clock-tree slew at every corner; 75 ps at the slow corner is about 50 ps at the typical one
set_max_transition -clock_path 75 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the macros have only a typical view; their hold checks take the early derate, so it rises too
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_*]

# port electrical
set west_outputs [get_ports {iss_ready msk_* scan_out[*] s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
    s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set south_outputs [get_ports {mem_a_valid mem_a_addr[*] mem_a_warp[*] mem_a_reg[*] mem_a_store mem_a_entry[*]
    mem_a_thread[*] mem_a_slot_valid[*] mem_w_valid mem_w_data[*] mem_r_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $west_outputs
set_load 8 $south_outputs

source /opt/signoff/sdc.tcl

# clk: issue, mask return, core reset and scan
set core [at_mean_arrival clk]
set issue_inputs [get_ports {iss_valid iss_data[*] rst_n scan_en scan_in[*]}]
set issue_outputs [get_ports {iss_ready msk_* scan_out[*]}]
set_input_delay {*}$core -max 270 $issue_inputs
set_input_delay {*}$core -min 0 $issue_inputs
set_output_delay {*}$core -max 270 $issue_outputs
set_output_delay {*}$core -min 0 $issue_outputs

# clk: memory channels
set memory_inputs [get_ports {mem_a_ready mem_w_ready mem_r_valid mem_r_data[*] mem_r_entry[*] mem_r_thread[*]
    mem_r_slot_valid[*]}]
set_input_delay {*}$core -max 340 $memory_inputs
set_input_delay {*}$core -min 0 $memory_inputs
set_output_delay {*}$core -max 340 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# axi_clk: AXI4-Lite and its reset
set axi [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
    s_axi_arvalid s_axi_araddr[*] s_axi_rready axi_rst_n}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi -max 610 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 610 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
