source flow21/settings.tcl
source flow2/setup.tcl
read_db $build/4_scan.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The macros' read and write enables and the clock gates' SE pins take scan_en from a branch of their own,
# because through the tree it reaches them too late for their setup (a clock gate sits early on the clock
# tree). The gates that take scan_en or its complement, within a few gates of an enable pin, are moved to the
# branch of the same polarity; their logic is unchanged.
set scan_en_port [[$block findBTerm scan_en] getNet]
set polarity [dict create $scan_en_port 1]
set queue [list $scan_en_port]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach term [$net getITerms] {
        if {![$term isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[[$term getInst] getMaster] getName] -> kind]} {
            continue
        }
        set out [[$term getInst] findITerm Y]
        if {[$out getNet] eq "NULL" || [dict exists $polarity [$out getNet]]} continue
        dict set polarity [$out getNet] [expr {$kind eq "BUF" ? [dict get $polarity $net] : ![dict get $polarity $net]}]
        lappend queue [$out getNet]
    }
}
set rewired {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $register_file $stack_memory]} continue
    foreach pin {ren_in wen_in} {
        set queue [list [[$inst findITerm $pin] getNet] 0]
        while {[llength $queue]} {
            set queue [lassign $queue net depth]
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal] || [regexp {^(SDF|ICG|fake)} [[[$driver getInst] getMaster] getName]]} {
                    continue
                }
                foreach term [[$driver getInst] getITerms] {
                    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
                    if {[dict exists $polarity [$term getNet]]} {
                        dict set rewired $term [dict get $polarity [$term getNet]]
                    } elseif {$depth < $macro_enable_depth} {
                        lappend queue [$term getNet] [expr {$depth + 1}]
                    }
                }
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set term [$inst findITerm SE]
    if {[dict exists $polarity [$term getNet]]} {
        dict set rewired $term [dict get $polarity [$term getNet]]
    }
}
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
foreach {sense cell} [list 1 $scan_en_macro_buffer 0 $scan_en_macro_inverter] {
    dict set branch $sense [odb::dbNet_create $block scan_en_macro_$sense]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $cell] scan_en_branch_$sense]
    [$driver findITerm A] connect $scan_en_port
    [$driver findITerm Y] connect [dict get $branch $sense]
    $driver setLocation [expr {[$port_box xMax] + round($macro_enable_inset * $dbu)}] [$port_box yMin]
    $driver setPlacementStatus PLACED
}
dict for {term sense} $rewired {
    set net [$term getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $term disconnect
    $net setDoNotTouch $held
    $term connect [dict get $branch $sense]
}

# buffers and inverters of scan_en left without loads
set removed 0
set dead 1
while {$dead} {
    set dead 0
    dict for {net sense} $polarity {
        if {$net eq $scan_en_port || [llength [$net getITerms]] > 1} continue
        set inst [[lindex [$net getITerms] 0] getInst]
        set source [[$inst findITerm A] getNet]
        set held [$source isDoNotTouch]
        foreach object [list $inst $net $source] { $object setDoNotTouch 0 }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        $source setDoNotTouch $held
        dict unset polarity $net
        incr dead
        incr removed
    }
}
puts "place: [dict size $rewired] gate inputs of macro enables and clock gates on their own scan_en branch, $removed cells removed"

# The branches are kept from the timing-driven placement, whose buffer removal would else merge them into the
# flops' scan_en tree again
foreach sense {1 0} {
    set driver [$block findInst scan_en_branch_$sense]
    $driver setDoNotTouch 1
    [[$driver findITerm Y] getNet] setDoNotTouch 1
}
$scan_en_port setDoNotTouch 1

# a buffer on every port that switches
buffer_ports -inputs -outputs

# timing-driven placement from the rough placement of the scan step
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density \
    -pad_left $place_pad -pad_right $place_pad
estimate_parasitics -placement

# The gates' test enables and the macros' enables get a buffer tree of their own below each branch driver,
# split by place from the loads up. It and the port's net stay as built through every later repair, because
# repair else threads the branch into the scan flops' tree, whose leaves reach the gates too late. The
# clock-tree stage builds it again once the gates are copied.
source flow21/scan_en_tree.tcl
build_scan_en_trees place 1

# The trunk of the scan_en tree, above the buffers that drive the scan flops, is opened to repair, since as
# built it reaches the flops' scan enables about 30 ps too late for their setup. The leaf buffers stay as they are.
set trunk 0
foreach inst [$block getInsts] {
    if {![regexp {^scan_en_tree_([0-9]+)_} [$inst getName] -> level] || $level == 0} continue
    $inst setDoNotTouch 0
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { [$term getNet] setDoNotTouch 0 }
    }
    incr trunk
}
puts "place: $trunk buffers of the scan_en trunk opened to repair"

repair_design
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
optimize_mirroring

# the spare field for later metal-only fixes, in the sites that are left (the specification, Spare cells)
source flow/eco_settings.tcl
source flow/eco_spares.tcl
place_spare_field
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
