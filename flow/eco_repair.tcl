source flow/settings.tcl
source flow/corners.tcl
read_db $build/9_2_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_dont_use $repair_dont_use
set block [ord::get_db_block]

read_spef -corner slow $build/9_2_route.spef
read_spef -corner fast $build/9_2_route.spef
proc worst {} {
    list [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]
}
proc electrical_misses {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    regexp -all {VIOLATED} $text
}
lassign [worst] setup hold_fast hold_slow
set electrical [electrical_misses]
puts [format "eco: before repair, setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS, %d slew or load misses" \
    $setup $hold_fast $hold_slow $electrical]
report_stage 9_3_repair_before

# Repair mends only what the change broke, to the release's setup margin: the cells of the start layout are
# kept as they are, so that repair can size and buffer only the new logic, and buffer its nets.
set changed 0
set violations 0
set rerouted 0
if {$setup < $eco_setup_margin || min($hold_fast, $hold_slow) < 0 || $electrical} {
    set start_cells {}
    foreach inst [$block getInsts] {
        if {[string match eco_* [$inst getName]] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend start_cells $inst
    }
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    repair_timing -setup -setup_margin $eco_setup_margin -hold -hold_margin $hold_margin
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach inst $start_cells { $inst setDoNotTouch 0 }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        incr changed
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net 1 }
        }
    }
    dict for {net unused} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set rerouted [dict size $touched]
    puts "eco: repair changed or added $changed cells, $rerouted nets routed again"
    global_route -end_incremental
    set_thread_count $threads
    detailed_route -output_drc $reports/9_3_repair_drc.rpt -droute_time_limit 3000 -verbose 1
    if {[file exists $reports/9_3_repair_drc.rpt]} {
        set channel [open $reports/9_3_repair_drc.rpt]
        set violations [regexp -all -line {^violation type} [read $channel]]
        close $channel
    }
    check_placement
}
set channel [open $reports/9_2_route_summary.txt]
regexp -line {^router_violations (\d+)} [read $channel] -> route_violations
close $channel
set channel [open $reports/9_3_repair_summary.txt w]
puts $channel "repair_cells $changed"
puts $channel "nets_rerouted $rerouted"
puts $channel "router_violations [expr {$violations > 0 || $changed > 0 ? $violations : $route_violations}]"
close $channel

write_db $build/9_3_repair.odb
write_def $build/9_3_repair.def
