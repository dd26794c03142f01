# units: ps, fF

# clocks, both from the tester
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name axi_clk -period 5000 [get_ports axi_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# clock-tree slew at every corner; 75 ps at the slow corner is about 50 ps at the typical one
set_max_transition -clock_path 75 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift holds every scan flop on its scan input and every clock gate open
set_case_analysis 1 [get_ports scan_en]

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

# clk: core ports and scan chains 0 to 6
set core [at_mean_arrival clk]
set core_inputs [get_ports {rst_n scan_en iss_valid iss_data[*] mem_a_ready mem_w_ready mem_r_valid mem_r_data[*]
    mem_r_entry[*] mem_r_thread[*] mem_r_slot_valid[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6]}]
set core_outputs [get_ports {iss_ready msk_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max 2000 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# axi_clk: AXI4-Lite ports and scan chain 7
set axi [at_mean_arrival axi_clk]
set axi_inputs [get_ports {axi_rst_n s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready scan_in[7]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
    s_axi_rdata[*] s_axi_rresp[*] scan_out[7]}]
set_input_delay {*}$axi -max 2000 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 2000 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
