source flow21/settings.tcl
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
set dbu [$block getDbUnitsPerMicron]
set hold_margin $eco_hold_margin
source tools/layout_options.tcl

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

# The nets of scan_en, both buffer trees from the port, and every cell on them but the scan flops stay as they
# are, so that the round routes none of them again. The flops keep their places, since repair may not size them.
set scan_en_nets {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $scan_en_nets $net]} continue
    dict set scan_en_nets $net 1
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
        if {[$term isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
    $net setDoNotTouch 1
}
puts "eco: [dict size $scan_en_nets] nets of scan_en and the cells on them kept as they are"

# the flops keep their size, so that none on a scan_en leaf moves
set_dont_use [get_lib_cells */SDF*]

# A round only where the routed layout misses: slew, load and timing are repaired on the extracted
# parasitics, then only the nets whose cells changed, moved or are new lose their wires and are routed again.
# Cells that repair leaves alone are locked through legalization, so that the rest of the routing stays.
set changed 0
set violations 0
set scan_en_rerouted 0
if {$setup < $eco_setup_margin || min($hold_fast, $hold_slow) < 0 || $electrical} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    global_route -start_incremental

    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    if {min($hold_fast, $hold_slow) < $hold_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -hold -hold_margin $hold_margin {*}$hold_repair_options
    } else {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    # A delay cell on a long wire can break the slew limit, and the repair of that can take back some of the
    # hold that the path needed, so hold is repaired once more after it
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

    # A delay cell whose loads see more than eco_hold_slew on the estimate, such as one in front of a macro's
    # write-mask pins, gets a buffer behind it to drive them, since routing took one to 370 ps against the
    # 320 ps limit. The buffer only adds delay to a path that needed more for hold.
    set eco_hold_slew 250
    set eco_hold_driver BUFx4_ASAP7_75t_L
    set_max_transition $eco_hold_slew [current_design]
    with_output_to_variable text { report_check_types -max_slew -violators }
    set driven 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/Y\s.*\(VIOLATED\)} $line -> name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match HB* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $eco_hold_driver -net [get_nets -of_objects [get_pins $name/Y]] -buffer_name hold_drive \
            -net_name hold_drive -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr driven
    }
    set_max_transition 320 [current_design]
    puts "eco: $driven delay cells over $eco_hold_slew ps given a buffer to drive their loads"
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
    set listing [open $reports/7_eco_rerouted.txt w]
    foreach net [lsort [lmap net [dict keys $touched] { $net getName }]] { puts $listing $net }
    close $listing
    dict for {net unused} $touched {
        if {[dict exists $scan_en_nets $net]} { incr scan_en_rerouted }
    }
    dict for {net unused} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: $changed cells changed, moved or added, [dict size $touched] nets routed again, $scan_en_rerouted of them on scan_en"
    global_route -end_incremental
    set_thread_count $threads
    # A call that leaves violations beside the macros' pin strips is followed by another, up to four, in which
    # the nets of the violations lose their wires too and are routed again from new guides
    for {set call 0} {$call < 4} {incr call} {
        file delete $reports/7_eco_drc.rpt
        detailed_route -output_drc $reports/7_eco_drc.rpt {*}$route_call_options -or_seed $call -verbose 1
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
report_stage 7_eco [list eco_cells $changed router_violations $violations scan_en_nets_rerouted $scan_en_rerouted]
