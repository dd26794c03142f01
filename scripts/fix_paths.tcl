source flow/settings.tcl
source flow/corners.tcl
read_db $build/8_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
read_spef -corner slow $build/final.spef
read_spef -corner fast $build/final.spef

# the SAT register's data input and its read path into STATUS bit 25, at SS for setup and FF for hold
set register [get_cells spare_45_flop_0]
set read_data [get_pins {u_csr.ack_rdata[25]$_DFFE_PP_/D}]
foreach {corner kind} {slow max fast min} {
    report_checks -corner $corner -path_delay $kind -to [get_pins spare_45_flop_0/D] -format full_clock_expanded \
        -fields {slew cap} -digits 1
    report_checks -corner $corner -path_delay $kind -through [get_nets sat_read] -to $read_data \
        -format full_clock_expanded -fields {slew cap} -digits 1
}
report_checks -corner slow -path_delay max -through [get_nets sat_n] -to $read_data -digits 1
