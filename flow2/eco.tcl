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
set block [ord::get_db_block]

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
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    # the clock tree stays as built: a leaf delayed for a setup path takes its registers away from the mean
    # arrival that the port budgets refer to
    if {min($hold_fast, $hold_slow) < $hold_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -hold -hold_margin $hold_margin -hold_missed_only -skip_last_gasp
    } else {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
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
    dict for {net unused} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: $changed cells changed, moved or added, [dict size $touched] nets routed again"
    global_route -end_incremental
    set_thread_count $threads
    detailed_route -output_drc $reports/7_eco_drc.rpt -droute_time_limit 3000 -verbose 1
    if {[file exists $reports/7_eco_drc.rpt]} {
        set channel [open $reports/7_eco_drc.rpt]
        set violations [regexp -all -line {^violation type} [read $channel]]
        close $channel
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
