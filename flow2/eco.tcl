source flow2/settings.tcl
source flow2/corners.tcl
read_db $build/7_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_dont_use $repair_dont_use
unset_dont_use $hold_cells
keep_clock_tree
set block [ord::get_db_block]
set scan_en_gate_root BUFx16f_ASAP7_75t_L
set scan_en_gate_buffer BUFx8_ASAP7_75t_L
set scan_en_gate_repeater BUFx16f_ASAP7_75t_L
set scan_en_gate_slack 3
set scan_en_gate_reach 30.0

# The round is decided on the routed layout's parasitics from the same extractor and rules as sign-off's
# (scripts/extract.tcl), since the router's own extraction read about 8% more wire capacitance and the worst
# path 10 ps worse than sign-off on the same layout
read_spef -corner slow $build/7_route_rc.spef
read_spef -corner fast $build/7_route_rc.spef
proc worst {} {
    list [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]
}
proc electrical_misses {} {
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    regexp -all {VIOLATED} $text
}
lassign [worst] setup hold_fast hold_slow
set electrical [electrical_misses]
puts [format "eco: before, setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS, %d slew or load misses" \
    $setup $hold_fast $hold_slow $electrical]
report_stage 7_eco_before

# A round only where the routed layout misses: slew, load and timing are repaired on the extracted
# parasitics, then only the nets whose cells changed, moved or are new lose their wires and are routed again.
# Cells that repair leaves alone are locked through legalization, so that the rest of the routing stays.
set changed 0
set violations 0
if {$setup < $eco_setup_margin || min($hold_fast, $hold_slow) < 0 || $electrical} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    global_route -start_incremental

    # The clock gates whose scan_en input has less setup slack than scan_en_gate_slack before the round take
    # scan_en from the port through a buffer beside it and two buffers of their own, one beside the port and one
    # halfway to the gate; gates within scan_en_gate_reach of each other share the two. The repaired tree of
    # the gates' test enables is nine levels deep under the 18,031 flops of release 2.0, and the gates sit up
    # to 130 ps early on the clock tree. The shared buffer at the port keeps the port's own load as it was, since
    # each buffer on the port net slows every path of scan_en (release 2.0 record, Worst paths).
    set port_net [[$block findBTerm scan_en] getNet]
    set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x0 [expr {[$port_box xMax] + round($macro_enable_inset * $dbu)}]
    set y0 [$port_box yMin]
    set reach [expr {round($scan_en_gate_reach * $dbu)}]
    set groups {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set slack [get_property [get_pins [$inst getName]/SE] slack_max]
        if {![string is double -strict $slack] || $slack >= $scan_en_gate_slack} continue
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        set joined 0
        for {set g 0} {$g < [llength $groups]} {incr g} {
            lassign [lindex [lindex $groups $g] 0] first fx fy
            if {abs($x - $fx) + abs($y - $fy) <= $reach} {
                lset groups $g [concat [lindex $groups $g] [list [list $inst $x $y]]]
                set joined 1
                break
            }
        }
        if {!$joined} { lappend groups [list [list $inst $x $y]] }
    }
    set rewired_nets {}
    set fast_gates 0
    if {[llength $groups]} {
        set root [odb::dbInst_create $block [[ord::get_db] findMaster $scan_en_gate_root] scan_en_gate_root]
        set root_net [odb::dbNet_create $block scan_en_gate_root_net]
        $root setLocation $x0 $y0
        $root setPlacementStatus PLACED
        set held [$port_net isDoNotTouch]
        $port_net setDoNotTouch 0
        [$root findITerm A] connect $port_net
        $port_net setDoNotTouch $held
        [$root findITerm Y] connect $root_net
    }
    set chains 0
    foreach group $groups {
        set gx [expr {round([tcl::mathop::+ {*}[lmap gate $group { lindex $gate 1 }]] / double([llength $group]))}]
        set gy [expr {round([tcl::mathop::+ {*}[lmap gate $group { lindex $gate 2 }]] / double([llength $group]))}]
        set near [odb::dbInst_create $block [[ord::get_db] findMaster $scan_en_gate_buffer] scan_en_gate_${chains}_0]
        set far [odb::dbInst_create $block [[ord::get_db] findMaster $scan_en_gate_repeater] scan_en_gate_${chains}_1]
        set near_net [odb::dbNet_create $block scan_en_gate_${chains}_near]
        set far_net [odb::dbNet_create $block scan_en_gate_${chains}_far]
        $near setLocation $x0 $y0
        $far setLocation [expr {($x0 + $gx) / 2}] [expr {($y0 + $gy) / 2}]
        foreach buffer [list $near $far] { $buffer setPlacementStatus PLACED }
        [$near findITerm A] connect $root_net
        [$near findITerm Y] connect $near_net
        [$far findITerm A] connect $near_net
        [$far findITerm Y] connect $far_net
        foreach gate $group {
            set inst [lindex $gate 0]
            set term [$inst findITerm SE]
            lappend rewired_nets [$term getNet]
            set held [list $inst [$inst isDoNotTouch] [$term getNet] [[$term getNet] isDoNotTouch]]
            foreach {object state} $held { $object setDoNotTouch 0 }
            $term disconnect
            $term connect $far_net
            foreach {object state} $held { $object setDoNotTouch $state }
            incr fast_gates
        }
        incr chains
    }
    puts "eco: $fast_gates clock gates take scan_en through $chains chains of buffers of their own"
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    if {min($hold_fast, $hold_slow) < $hold_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -hold -hold_margin $hold_margin -hold_missed_only
    } else {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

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
    foreach net $rewired_nets { dict set touched $net 1 }
    dict for {net unused} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: $changed cells changed, moved or added, [dict size $touched] nets routed again"
    global_route -end_incremental
    set_thread_count $threads
    # A call that leaves violations beside the macros' pin strips is followed by another, up to four, in which
    # the nets of the violations lose their wires too and are routed again from new guides
    for {set call 0} {$call < 4} {incr call} {
        file delete $reports/7_eco_drc.rpt
        detailed_route -output_drc $reports/7_eco_drc.rpt -droute_time_limit 3000 -or_seed $call -verbose 1
        set violations 0
        set faulty {}
        if {[file exists $reports/7_eco_drc.rpt]} {
            set channel [open $reports/7_eco_drc.rpt]
            set text [read $channel]
            close $channel
            set violations [regexp -all -line {^violation type} $text]
            foreach {match name} [regexp -all -inline {net:(\S+)} $text] { dict set faulty $name 1 }
        }
        puts "eco: detailed route call $call left $violations violations on [dict size $faulty] nets"
        if {!$violations} break
        global_route -start_incremental
        dict for {name unused} $faulty {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
    }
    check_placement
}

write_db $build/7_eco.odb
write_def $build/7_eco.def

# a first look with the router's own extraction; the final stage times the layout on sign-off's extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco.spef
read_spef -corner slow $build/7_eco.spef
read_spef -corner fast $build/7_eco.spef
lassign [worst] setup hold_fast hold_slow
puts [format "eco: after, setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS, %d slew or load misses" \
    $setup $hold_fast $hold_slow [electrical_misses]]
report_stage 7_eco [list eco_cells $changed router_violations $violations]
