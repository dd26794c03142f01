source flow/settings.tcl
source flow/corners.tcl

# database
set design_file $build/8_final.odb
if {[info exists ::env(REPORT_INPUT)]} { set design_file $::env(REPORT_INPUT) }
if {[file extension $design_file] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/$register_file.lef
    read_lef $platform/lef/$stack_memory.lef
    read_def $design_file
} else {
    read_db $design_file
}
file mkdir $reports

# a register that hangs straight on a clock port means that no tree was built
set clock_ports {clk axi_clk}
foreach port $clock_ports {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]]] {
        if {[get_property $pin is_register_clock]} {
            puts "FAIL: registers hang straight on $port, so [file tail $design_file] has no clock tree"
            exit 1
        }
    }
}
set ::clock_tree_built 1

# parasitics: each corner's SPEF beside the database (final.spef for 8_final), else the placement estimate
source $platform/setRC.tcl
set stem [file rootname [file tail $design_file]]
if {$stem eq "8_final"} { set stem final }
set parasitics {}
foreach corner {slow fast} {
    foreach name [list ${stem}_$corner.spef $stem.spef] {
        set spef [file join [file dirname $design_file] $name]
        if {[file exists $spef]} {
            dict set parasitics $corner $spef
            break
        }
    }
}
if {[dict size $parasitics] < 2} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
dict for {corner spef} $parasitics {
    read_spef -corner $corner $spef
}

# constraints of each mode. The timer has no query for a clock's transition limit, so set_max_transition is
# wrapped while they are read, and the limits on clock paths are kept by mode, clock and edge; a later limit
# replaces an earlier one, as in the timer
set modes {func constraints/func.sdc shift constraints/shift.sdc}
if {[info exists ::env(CLOCK_MODES)]} { set modes $::env(CLOCK_MODES) }
set main [lindex $modes 0]
set limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    set flags [lsearch -all -inline -glob $args -*]
    lassign [lsearch -all -inline -not -glob $args -*] slew objects
    if {"-clock_path" in $flags || "-data_path" ni $flags} {
        set edges {}
        foreach edge {rise fall} {
            if {"-$edge" in $flags} { lappend edges $edge }
        }
        if {![llength $edges]} { set edges {rise fall} }
        if {[catch {get_clocks -quiet $objects} clocks]} { set clocks {} }
        foreach clock $clocks {
            foreach edge $edges {
                dict set ::limits $::mode [get_name $clock] $edge $slew
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
set_mode $main
dict for {mode sdc} $modes {
    read_sdc -mode $mode $sdc
}
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

# sinks: register clock pins, and every clock pin of the macros, since a macro's write clock is no register clock
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [get_cells [$inst getName]] }
}
set macro_names [lmap macro $macros { get_full_name $macro }]
proc sinks_of {clock} {
    set sinks {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_full_name [get_property $pin instance]] ni $::macro_names} { dict lappend sinks registers $pin }
    }
    foreach pin [get_pins -of_objects $::macros] {
        if {[sta::is_clock $pin] && $clock in [lmap other [get_property $pin clocks] { get_name $other }]} {
            dict lappend sinks macros $pin
        }
    }
    return $sinks
}

# insertion delay at each sink, midway between early and late
proc sink_arrivals {clock scene} {
    set arrivals {}
    dict for {kind pins} [sinks_of $clock] {
        foreach pin $pins {
            with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
            if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
                lappend ::failures "no rising arrival of $clock at [get_full_name $pin] ($scene)"
                continue
            }
            dict lappend arrivals $kind [expr {($early + $late) / 2}]
        }
    }
    return $arrivals
}

# skew and insertion delay
set failures {}
set rows {}
foreach clock $clock_ports {
    foreach {scene corner} [list slow $slow_corner fast $fast_corner] {
        set arrivals [sink_arrivals $clock $scene]
        if {![dict size $arrivals]} {
            lappend failures "no register or macro clock pin on $clock ($corner)"
            continue
        }
        dict set arrivals all [concat {*}[dict values $arrivals]]
        foreach kind {registers macros all} {
            if {![dict exists $arrivals $kind]} continue
            set times [dict get $arrivals $kind]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set timer [expr {$kind eq "all" ? [clock_skew $clock $scene] : "-"}]
            lappend rows [list $clock $corner $kind [llength $times] [format %.1f $low] [format %.1f $mean] \
                [format %.1f $high] [format %.1f [expr {$high - $low}]] $timer]
        }
    }
}
set table [open $reports/clock_report.txt w]
puts $table [join {clock corner sinks count insertion_min_ps insertion_mean_ps insertion_max_ps skew_ps
    timer_skew_ps} \t]
foreach row $rows {
    puts $table [join $row \t]
}
close $table
puts "\nclock insertion delay and skew (ps), midway between early and late arrival; timer skew from report_clock_skew"
puts [format "%-8s %-4s %-10s %6s %8s %8s %8s %8s %8s" clock corner sinks count min mean max skew timer]
foreach row $rows {
    puts [format "%-8s %-4s %-10s %6d %8s %8s %8s %8s %8s" {*}$row]
}

# pins of each clock's tree in the mode of commands: its source ports, then every buffer, gate and clock pin
proc tree_pins {} {
    set pins {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict lappend pins [get_name $clock] $source
        }
    }
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        foreach clock [get_property $pin clocks] {
            dict lappend pins [get_name $clock] $pin
        }
    }
    return $pins
}

# greatest rising and falling slew at a pin in a scene
proc pin_slews {pin scene} {
    with_output_to_variable text { report_slews -scenes $scene -digits 3 $pin }
    if {[regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $text -> rise fall]} { return [list $rise $fall] }
    return {}
}

# clock-tree slew in each mode and corner that has a limit
set slew_rows {}
set over {}
dict for {mode sdc} $modes {
    if {![dict exists $limits $mode]} {
        puts "$mode: $sdc sets no transition limit on clock paths, so clock-tree slew is not checked"
        lappend slew_rows [list $mode - - - - - none none - -]
        continue
    }
    set scenes [list slow $slow_corner fast $fast_corner]
    if {$mode ne $main} {
        set scenes {}
        foreach {corner process} [list slow $slow_corner fast $fast_corner] {
            set libraries [lmap library [get_libs *_${process}_*] { get_name $library }]
            lappend libraries $register_file $stack_memory
            if {[dict exists $parasitics $corner]} {
                read_spef -name ${mode}_$corner [dict get $parasitics $corner]
                define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef ${mode}_$corner
            } else {
                define_scene ${mode}_$corner -mode $mode -liberty $libraries
            }
            lappend scenes ${mode}_$corner $process
        }
        if {[dict size $parasitics] < 2} { estimate_parasitics -placement }
        set_mode $mode
    }
    set trees [tree_pins]
    dict for {clock limit} [dict get $limits $mode] {
        set pins [expr {[dict exists $trees $clock] ? [dict get $trees $clock] : {}}]
        if {![llength $pins]} {
            lappend failures "$mode: no tree pin of $clock, whose clock paths have a transition limit"
            continue
        }
        foreach {scene corner} $scenes {
            set worst {rise {0 -} fall {0 -}}
            set unread 0
            set count 0
            foreach pin $pins {
                set slews [pin_slews $pin $scene]
                if {![llength $slews]} {
                    incr unread
                    continue
                }
                set failed 0
                foreach edge {rise fall} slew $slews {
                    set name [get_full_name $pin]
                    if {$slew > [lindex [dict get $worst $edge] 0]} { dict set worst $edge [list $slew $name] }
                    if {![dict exists $limit $edge] || $slew <= [dict get $limit $edge]} continue
                    set failed 1
                    set excess [expr {$slew - [dict get $limit $edge]}]
                    lappend over [list $excess [format "%s %s %s: %s slew %.1f ps over %s ps at %s" $mode $corner \
                        $clock $edge $slew [dict get $limit $edge] $name]]
                }
                incr count $failed
            }
            if {$unread} { lappend failures "$mode $corner $clock: no slew read at $unread tree pins" }
            lassign [dict get $worst rise] rise rise_pin
            lassign [dict get $worst fall] fall fall_pin
            set worst_pin [expr {$rise >= $fall ? $rise_pin : $fall_pin}]
            set rise_limit [expr {[dict exists $limit rise] ? [dict get $limit rise] : "none"}]
            set fall_limit [expr {[dict exists $limit fall] ? [dict get $limit fall] : "none"}]
            lappend slew_rows [list $mode $corner $clock [llength $pins] [format %.1f $rise] [format %.1f $fall] \
                $rise_limit $fall_limit $count $worst_pin]
        }
    }
}
set table [open $reports/clock_slew.txt w]
puts $table [join {mode corner clock tree_pins worst_rise_ps worst_fall_ps limit_rise_ps limit_fall_ps pins_over
    worst_pin} \t]
foreach row $slew_rows {
    puts $table [join $row \t]
}
close $table

set source [expr {[dict size $parasitics] == 2 ? "SPEF" : "placement estimate"}]
puts "\n[file tail $design_file]: parasitics $source"
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
    puts "FAIL: [lindex $entry 1]"
}
if {[llength $over] > 20} { puts "FAIL: [expr {[llength $over] - 20}] more slews over their limit" }
foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $over] || [llength $failures]} { exit 1 }
