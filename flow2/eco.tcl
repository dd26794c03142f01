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
set scan_en_gate_buffer BUFx8_ASAP7_75t_L
set scan_en_gate_repeater BUFx16f_ASAP7_75t_L
set scan_en_gate_slack 0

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

    # A clock gate whose scan_en input has less setup slack than scan_en_gate_slack takes scan_en straight
    # from the port through two buffers of its own, one beside the port and one halfway to the gate: the
    # repaired branch of the gates' test enables grew deep with the 189 gates of release 2.0, and the gates sit
    # early on the tree
    set port_net [[$block findBTerm scan_en] getNet]
    set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set rewired_nets {}
    set fast_gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set pin [get_pins [$inst getName]/SE]
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack >= $scan_en_gate_slack} continue
        set term [$inst findITerm SE]
        lappend rewired_nets [$term getNet]
        set near [odb::dbInst_create $block [[ord::get_db] findMaster $scan_en_gate_buffer] scan_en_gate_${fast_gates}_0]
        set far [odb::dbInst_create $block [[ord::get_db] findMaster $scan_en_gate_repeater] scan_en_gate_${fast_gates}_1]
        set near_net [odb::dbNet_create $block scan_en_gate_${fast_gates}_near]
        set far_net [odb::dbNet_create $block scan_en_gate_${fast_gates}_far]
        set x0 [expr {[$port_box xMax] + round($macro_enable_inset * $dbu)}]
        set y0 [$port_box yMin]
        set box [$inst getBBox]
        $near setLocation $x0 $y0
        $far setLocation [expr {($x0 + [$box xMin]) / 2}] [expr {($y0 + [$box yMin]) / 2}]
        foreach buffer [list $near $far] { $buffer setPlacementStatus PLACED }
        set held [list $inst [$inst isDoNotTouch] [$term getNet] [[$term getNet] isDoNotTouch] $port_net [$port_net isDoNotTouch]]
        foreach {object state} $held { $object setDoNotTouch 0 }
        [$near findITerm A] connect $port_net
        [$near findITerm Y] connect $near_net
        [$far findITerm A] connect $near_net
        [$far findITerm Y] connect $far_net
        $term disconnect
        $term connect $far_net
        foreach {object state} $held { $object setDoNotTouch $state }
        incr fast_gates
    }
    puts "eco: $fast_gates clock gates take scan_en through buffers of their own"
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
