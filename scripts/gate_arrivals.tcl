source flow/settings.tcl

# a typical corner beside the flow's slow and fast ones, as in the clock report
rename define_corners flow_define_corners
proc define_corners {args} { flow_define_corners {*}$args typical }
source flow/corners.tcl
rename define_corners {}
rename flow_define_corners define_corners
set typical_files {}
foreach library [get_libs *] {
    set file [get_property $library filename]
    if {[string match *_${fast_corner}_* [file tail $file]]} continue
    lappend typical_files [file join [file dirname $file] [string map [list _${slow_corner}_ _TT_] [file tail $file]]]
}
foreach file [lsort -unique $typical_files] {
    read_liberty -corner typical $file
}

# the final layout and sign-off's parasitics beside it
set design_file $::env(ARRIVAL_INPUT)
set spef [file join [file dirname $design_file] final.spef]
foreach file [list $design_file $spef] {
    if {![file exists $file]} {
        puts "FAIL: no $file"
        exit 1
    }
}
read_db $design_file
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach corner {slow typical fast} {
    read_spef -corner $corner $spef
}

# clock arrival of clk at each register clock pin, midway between early and late, apart for the clock gates,
# the flops behind a gate and the flops on a tree buffer; macros are left out, as from the port budgets
proc behind_gate {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq ""} { return 0 }
        if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}
proc arrival_at {pin corner process} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        puts "FAIL: no rising arrival of clk at [get_full_name $pin] ($process)"
        exit 1
    }
    expr {($early + $late) / 2}
}
set gate_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    if {[llength [get_property $pin clocks]] && [get_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
        lappend gate_pins $pin
    }
}
set window 33.9
set failed 0
puts "\nclock arrival of clk (ps) against the flops' mean, midway between early and late"
puts [format "%-8s %-14s %6s %8s %8s %8s" corner sinks count min mean max]
foreach {corner process} {slow SS typical TT fast FF} {
    set groups {gates {} gated {} ungated {}}
    foreach pin $gate_pins {
        dict lappend groups gates [arrival_at $pin $corner $process]
    }
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set term [sta::sta_to_db_pin $pin]
        set master [[$term getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set kind [expr {[behind_gate [$term getNet]] ? "gated" : "ungated"}]
        dict lappend groups $kind [arrival_at $pin $corner $process]
    }
    set flops [concat [dict get $groups gated] [dict get $groups ungated]]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    puts [format "%-8s %-14s %6d %8.1f %8.1f %8.1f" $process "flops" [llength $flops] [expr {[tcl::mathfunc::min {*}$flops]}] \
        $mean [tcl::mathfunc::max {*}$flops]]
    foreach kind {gates gated ungated} {
        set times [dict get $groups $kind]
        if {![llength $times]} continue
        set low [expr {[tcl::mathfunc::min {*}$times] - $mean}]
        set high [expr {[tcl::mathfunc::max {*}$times] - $mean}]
        puts [format "%-8s %-14s %6d %+8.1f %+8.1f %+8.1f" $process [expr {$kind eq "gates" ? "clock gates" : "$kind flops"}] [llength $times] $low \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}] $high]
        if {$kind ne "gates" && max(-$low, $high) > $window} {
            puts [format "FAIL: %s flops at %s reach %.1f ps from the mean, over %.1f ps" $kind $process \
                [expr {max(-$low, $high)}] $window]
            set failed 1
        }
    }
}
if {!$failed} { puts "PASS: every flop within $window ps of the flops' mean at SS, TT and FF" }
exit $failed
