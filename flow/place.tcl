source flow/settings.tcl
source flow/setup.tcl
read_db $build/4_scan.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_dont_use $repair_dont_use

# a buffer on every port that switches
buffer_ports -inputs -outputs

# timing-driven placement from the rough placement of the scan step
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density \
    -pad_left $place_pad -pad_right $place_pad
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement

# reports at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
set summary [open $reports/place_summary.txt w]
puts $summary "corner $slow_corner"
puts $summary "wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $summary "hold_worst_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
set flavours {L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILL* $master] || [string match DECAP* $master]} continue
    if {[regexp {_ASAP7_75t_(L|SL)$} $master -> flavour]} { dict incr flavours $flavour }
}
set cells [expr {[dict get $flavours L] + [dict get $flavours SL]}]
puts $summary "cells $cells"
puts $summary "slvt_pct [format %.1f [expr {100.0 * [dict get $flavours SL] / $cells}]]"
close $summary
report_design_area >> $reports/place_summary.txt
report_cell_usage > $reports/place_cells.txt

# static drop estimate, fed at the M9 straps, with the macros at their estimated power
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $register_file} { set_pdnsim_inst_power -inst [$inst getName] -power $register_file_watts }
    if {$master eq $stack_memory} { set_pdnsim_inst_power -inst [$inst getName] -power $stack_memory_watts }
}
set drop [open $reports/place_ir.txt w]
foreach net {VDD VSS} {
    with_output_to_variable text { analyze_power_grid -net $net -source_type STRAPS }
    puts $drop $text
}
close $drop

write_db $build/5_place.odb
write_def $build/5_place.def
