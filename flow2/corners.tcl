set lib_dir $platform/lib/NLDM
set fast_corner FF

# libraries by corner: slow for setup, fast for hold
define_corners slow fast
foreach {corner process} [list slow $slow_corner fast $fast_corner] {
    foreach vt {LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
    # the macros have only a typical view, so it serves both corners
    read_liberty -corner $corner $lib_dir/$register_file.lib
    read_liberty -corner $corner $lib_dir/$stack_memory.lib
}
set_thread_count $threads

# hold is repaired 6 ps past zero, which the block loses when the cluster is timed flat
set hold_margin 6

# arrival of a clock's rising edge at its flops, midway between early and late; macros and clock gates are
# left out, as they are from the port budgets
proc flop_arrivals {clock corner} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {[regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
            lappend arrivals [expr {($early + $late) / 2}]
        }
    }
    return $arrivals
}

proc mean_clock_arrival {clock corner} {
    set arrivals [flop_arrivals $clock $corner]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# skew as the timer reports it between any two sinks, clock gates and macros included
proc clock_skew {clock corner} {
    with_output_to_variable text { report_clock_skew -clock $clock -corner $corner -digits 1 }
    regexp -line {^\s*(-?[\d.]+) setup skew$} $text -> skew
    return $skew
}

# stage summary: slack by corner, area, and per clock its mean insertion delay, arrival range and skew
proc report_stage {stage {extra {}}} {
    global reports
    set summary [open $reports/${stage}_summary.txt w]
    puts $summary "setup_wns_slow_ps [format %.1f [worst_slack -max -corner slow]]"
    puts $summary "setup_tns_slow_ps [format %.1f [total_negative_slack -max -corner slow]]"
    puts $summary "hold_worst_fast_ps [format %.1f [worst_slack -min -corner fast]]"
    puts $summary "hold_worst_slow_ps [format %.1f [worst_slack -min -corner slow]]"
    foreach {name value} $extra {
        puts $summary "$name $value"
    }
    set area 0.0
    set cells 0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [string match TAPCELL* [$master getName]] || [$master isBlock]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr cells
    }
    puts $summary "cells $cells"
    puts $summary "cell_area_um2 [format %.1f $area]"
    foreach clock {clk axi_clk} {
        foreach corner {slow fast} {
            set arrivals [flop_arrivals $clock $corner]
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            puts $summary [format "%s_%s_insertion_mean_ps %.1f" $clock $corner $mean]
            puts $summary [format "%s_%s_flop_arrival_ps %.1f %.1f" $clock $corner $low $high]
            puts $summary [format "%s_%s_flop_skew_ps %.1f" $clock $corner [expr {$high - $low}]]
            puts $summary "${clock}_${corner}_reported_skew_ps [clock_skew $clock $corner]"
        }
    }
    close $summary
    foreach corner {slow fast} {
        report_clock_latency -corner $corner -digits 1 > $reports/${stage}_clock_$corner.txt
        report_clock_skew -corner $corner -digits 1 >> $reports/${stage}_clock_$corner.txt
    }
    report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/${stage}_paths.txt
    report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -digits 1 > $reports/${stage}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
    report_cell_usage > $reports/${stage}_cells.txt
}

# The clock tree stays as built through repair: its buffers, gates and nets are dont_touch, since repair would
# else delay a leaf for a setup path and take its registers away from the mean arrival that the port budgets
# refer to
proc keep_clock_tree {} {
    set block [ord::get_db_block]
    set kept 0
    foreach port {clk axi_clk} {
        [[$block findBTerm $port] getNet] setDoNotTouch 1
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match clkbuf* [$inst getName]] && ![string match ICG* $master]} continue
        $inst setDoNotTouch 1
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { [$term getNet] setDoNotTouch 1 }
        }
        incr kept
    }
    puts "clock tree: $kept buffers and gates kept as built through repair"
}
