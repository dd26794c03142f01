source flow21/settings.tcl
source flow2/corners.tcl
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_dont_use $repair_dont_use
unset_dont_use $hold_cells
keep_clock_tree

# global route with the floorplan's layers; its M7 obstructions stay in the database and keep the cluster's
# tracks free
proc overflow_of {text} {
    if {[regexp {exceed the adjusted capacity by (\d+) tracks} $text -> tracks]} { return $tracks }
    return 0
}
set_routing_layers -signal $signal_layers -clock $clock_layers
with_output_to_variable routed {
    global_route -congestion_report_file $reports/7_groute_congestion.rpt -verbose
}
puts $routed
set overflow [overflow_of $routed]

# repair on global routes, which are then brought up to date
proc repair_on_routes {args} {
    global_route -start_incremental
    repair_design
    repair_timing {*}$args
    detailed_placement
    with_output_to_variable routed {
        global_route -end_incremental
    }
    puts $routed
    overflow_of $routed
}
estimate_parasitics -global_routing
report_stage 7_groute_before_repair [list overflow $overflow]

# The tree's drivers are sized again on the global routes, whose clock wires run round the macros where
# placement's estimate goes straight: a driver of a clock pin over the aim moves up a size, and the nets that
# this touches are routed again before the next round
source flow21/clock_sizes.tcl
set resized 0
for {set round 0} {$round < 3} {incr round} {
    global_route -start_incremental
    set changed [size_up_clock_drivers $clock_route_slew_aim]
    detailed_placement
    with_output_to_variable routed {
        global_route -end_incremental
    }
    estimate_parasitics -global_routing
    if {!$changed} break
    incr resized $changed
}
set left [llength [clock_slew_misses $clock_route_slew_aim]]
set_max_transition -clock_path 75 [all_clocks]
puts "clock tree: $resized drivers of clock pins over $clock_route_slew_aim ps on the global routes made larger,\
    $left clock pins still over"

# setup only, with a margin, since the ECO stage keeps scan_en's trees as they are and mends little else: hold
# is repaired once, on the routed layout's extraction (flow21/eco.tcl), since the global routes' estimate leaves
# data wires shorter than routing makes them and pads ends that meet hold once routed
set overflow [repair_on_routes -setup -setup_margin $tree_setup_margin]
check_placement

# antennas: ASAP7 has no antenna rules, so the check finds nothing and no diode is needed
set antennas [check_antennas -report_file $reports/7_groute_antennas.txt]
if {$antennas} {
    repair_antennas -jumper_only
    set antennas [check_antennas -report_file $reports/7_groute_antennas.txt]
}

estimate_parasitics -global_routing
report_stage 7_groute [list overflow $overflow antenna_violations $antennas]
write_db $build/7_groute.odb
write_def $build/7_groute.def
if {$overflow} {
    error "global route left an overflow of $overflow tracks"
}

# detailed route; a call that does not close is repeated with a new seed, since the router rests on a
# layout that it has already tried, until two calls in a row gain nothing
source tools/layout_options.tcl
set route_calls 6
set_thread_count $threads
proc route_once {report seed} {
    file delete $report
    detailed_route -output_drc $report {*}$::route_call_options -or_seed $seed -verbose 1
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set count [regexp -all -line {^violation type} [read $channel]]
    close $channel
    return $count
}
set violations [route_once $reports/7_route_drc.rpt 0]
set best $violations
set idle 0
for {set call 1} {$call < $route_calls && $violations > 0 && $idle < 2} {incr call} {
    set before $violations
    set violations [route_once $reports/7_route_drc.rpt $call]
    puts "detailed route: call $call left $violations violations, from $before"
    if {$violations < $best} {
        set best $violations
        set idle 0
    } else {
        incr idle
    }
}

# the database goes out before extraction, which drops the router's patches
write_db $build/7_route.odb
write_def $build/7_route.def

# extracted timing, read for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_route.spef
read_spef -corner slow $build/7_route.spef
read_spef -corner fast $build/7_route.spef
report_stage 7_route [list overflow $overflow router_violations $violations]
