source flow/settings.tcl

# a typical corner beside the flow's slow and fast ones. The timer takes no new corner once a library is read,
# so its name joins those that corners.tcl gives
rename define_corners flow_define_corners
proc define_corners {args} { flow_define_corners {*}$args typical }
source flow/corners.tcl
rename define_corners {}
rename flow_define_corners define_corners

# typical libraries: the slow corner's files at TT, and the macros' one view
set typical_corner TT
set typical_files {}
foreach library [get_libs *] {
    set file [get_property $library filename]
    if {[string match *_${fast_corner}_* [file tail $file]]} continue
    set name [string map [list _${slow_corner}_ _${typical_corner}_] [file tail $file]]
    lappend typical_files [file join [file dirname $file] $name]
}
foreach file [lsort -unique $typical_files] {
    read_liberty -corner typical $file
}
set corners [list slow $slow_corner typical $typical_corner fast $fast_corner]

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
if {[info exists ::env(CLOCK_CASE)]} {
    source $::env(CLOCK_CASE)
    set reports $reports/[file rootname [file tail $::env(CLOCK_CASE)]]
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

# routed parasitics of each corner, beside the database (final.spef for 8_final)
set stem [file rootname [file tail $design_file]]
if {$stem eq "8_final"} { set stem final }
set parasitics {}
foreach {corner process} $corners {
    foreach name [list ${stem}_$corner.spef $stem.spef] {
        set spef [file join [file dirname $design_file] $name]
        if {[file exists $spef]} {
            dict set parasitics $corner $spef
            break
        }
    }
    if {![dict exists $parasitics $corner]} {
        puts "FAIL: no $stem.spef or ${stem}_$corner.spef beside [file tail $design_file], so the clock slews at\
            $process would not be the routed ones"
        exit 1
    }
    read_spef -corner $corner [dict get $parasitics $corner]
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
    foreach {scene corner} $corners {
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

# pins of each clock's tree in the mode of commands, by kind: its source ports, then every buffer, gate,
# register and macro pin that the timer sees the clock at
proc tree_pins {} {
    set trees {}
    foreach clock [all_clocks] {
        dict set trees [get_name $clock] sources [get_property $clock sources]
    }
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} continue
        set instance [get_property $pin instance]
        if {[get_full_name $instance] in $::macro_names} {
            set kind macros
        } elseif {[get_property $pin is_register_clock]} {
            set kind registers
        } elseif {[get_property $instance is_clock_gate]} {
            set kind gates
        } elseif {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
            set kind buffers
        } else {
            set kind other
        }
        foreach clock [get_property $pin clocks] {
            dict update trees [get_name $clock] tree { dict lappend tree $kind $pin }
        }
    }
    return $trees
}

# the same tree traced through the netlist from its sources, through every cell but registers and macros
proc traced_pins {sources} {
    set pins {}
    set nets {}
    foreach source $sources {
        dict set pins [get_full_name $source] 1
        lappend nets {*}[get_nets -quiet -of_objects $source]
    }
    set passed {}
    while {[llength $nets]} {
        set next {}
        foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
            dict set pins [get_full_name $pin] 1
            set instance [get_property $pin instance]
            set name [get_full_name $instance]
            if {[dict exists $passed $name] || $name in $::macro_names} continue
            if {[get_property $pin is_register_clock]} continue
            dict set passed $name 1
            foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
                dict set pins [get_full_name $output] 1
                lappend next {*}[get_nets -quiet -of_objects $output]
            }
        }
        set nets $next
    }
    return [dict keys $pins]
}

# greatest rising and falling slew at a pin in a scene
proc pin_slews {pin scene} {
    with_output_to_variable text { report_slews -scenes $scene -digits 3 $pin }
    if {[regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $text -> rise fall]} { return [list $rise $fall] }
    return {}
}

# tree nets without wire capacitance in a scene, which are those that no SPEF annotates
proc unrouted_nets {nets scene} {
    set unrouted {}
    foreach net $nets {
        with_output_to_variable text { report_net -scene $scene -digits 4 $net }
        if {![regexp {Wire capacitance: ([-\d.]+)} $text -> wire] || $wire <= 0} {
            lappend unrouted [get_full_name $net]
        }
    }
    return $unrouted
}

# clock-tree slew of every clock in each mode and corner, against the limit on clock paths where the mode sets one
set kinds {sources buffers gates registers macros other}
set count_rows {}
set slew_rows {}
set over {}
set pins_over {}
dict for {mode sdc} $modes {
    set scenes $corners
    if {$mode ne $main} {
        set scenes {}
        foreach {corner process} $corners {
            set libraries [lmap library [get_libs *_${process}_*] { get_name $library }]
            lappend libraries $register_file $stack_memory
            read_spef -name ${mode}_$corner [dict get $parasitics $corner]
            define_scene ${mode}_$corner -mode $mode -liberty $libraries -spef ${mode}_$corner
            lappend scenes ${mode}_$corner $process
        }
        set_mode $mode
    }
    if {![dict exists $limits $mode]} {
        puts "$mode: $sdc sets no transition limit on clock paths, so clock-tree slew is reported against none"
    }
    set trees [tree_pins]
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
        set tree [dict get $trees $clock]
        set pins [concat {*}[dict values $tree]]
        if {[llength $pins] == [llength [dict get $tree sources]]} {
            lappend failures "$mode: no tree pin of $clock"
            continue
        }

        set traced {}
        foreach name [traced_pins [dict get $tree sources]] {
            dict set traced $name 1
        }
        set marked {}
        foreach pin $pins {
            dict set marked [get_full_name $pin] 1
        }
        set unmarked [lmap name [dict keys $traced] { expr {[dict exists $marked $name] ? [continue] : $name} }]
        set untraced [lmap name [dict keys $marked] { expr {[dict exists $traced $name] ? [continue] : $name} }]
        if {[llength $unmarked]} {
            lappend failures "$mode $clock: [llength $unmarked] pins of the traced tree carry no clock in the timer\
                ([join [lrange $unmarked 0 2] {, }])"
        }
        if {[llength $untraced]} {
            lappend failures "$mode $clock: [llength $untraced] pins carry the clock off the traced tree\
                ([join [lrange $untraced 0 2] {, }])"
        }
        set row [list $mode $clock]
        foreach kind $kinds {
            lappend row [expr {[dict exists $tree $kind] ? [llength [dict get $tree $kind]] : 0}]
        }
        lappend count_rows [concat $row [llength $pins] [dict size $traced]]

        set nets {}
        foreach pin $pins {
            foreach net [get_nets -quiet -of_objects $pin] { dict set nets [get_full_name $net] $net }
        }
        set nets [dict values $nets]
        set limit [expr {[dict exists $limits $mode $clock] ? [dict get $limits $mode $clock] : {}}]
        foreach {scene corner} $scenes {
            set unrouted [unrouted_nets $nets $scene]
            if {[llength $unrouted]} {
                lappend failures "$mode $corner $clock: [llength $unrouted] of [llength $nets] tree nets have no routed\
                    parasitics ([join [lrange $unrouted 0 2] {, }])"
            }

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
                    lappend over [list [expr {$slew - [dict get $limit $edge]}] $mode $corner $clock $edge $slew \
                        [dict get $limit $edge] $name]
                }
                incr count $failed
            }
            if {$count} { dict set pins_over "$mode $corner $clock" $count }
            if {$unread} { lappend failures "$mode $corner $clock: no slew read at $unread tree pins" }
            lassign [dict get $worst rise] rise rise_pin
            lassign [dict get $worst fall] fall fall_pin
            set worst_pin [expr {$rise >= $fall ? $rise_pin : $fall_pin}]
            set rise_limit [expr {[dict exists $limit rise] ? [dict get $limit rise] : "none"}]
            set fall_limit [expr {[dict exists $limit fall] ? [dict get $limit fall] : "none"}]
            set routed [expr {[llength $nets] - [llength $unrouted]}]/[llength $nets]
            lappend slew_rows [list $mode $corner $clock [llength $pins] $routed [format %.1f $rise] \
                [format %.1f $fall] $rise_limit $fall_limit $count $worst_pin]
        }
    }
}

set table [open $reports/clock_tree_pins.txt w]
puts $table [join [concat mode clock $kinds total traced] \t]
foreach row $count_rows {
    puts $table [join $row \t]
}
close $table
puts "\nclock tree pins by kind, and the pins traced through the netlist from the sources"
puts [format "%-6s %-8s %8s %8s %8s %10s %8s %8s %8s %8s" mode clock {*}$kinds total traced]
foreach row $count_rows {
    puts [format "%-6s %-8s %8d %8d %8d %10d %8d %8d %8d %8d" {*}$row]
}

set table [open $reports/clock_slew.txt w]
puts $table [join {mode corner clock tree_pins routed_nets worst_rise_ps worst_fall_ps limit_rise_ps limit_fall_ps
    pins_over worst_pin} \t]
foreach row $slew_rows {
    puts $table [join $row \t]
}
close $table
puts "\n[file tail $design_file]: clock-tree slew (ps) on [join [lsort -unique [dict values $parasitics]] {, }]"
puts [format "%-6s %-4s %-8s %6s %9s %6s %6s %6s %6s %5s  %s" mode corner clock pins routed rise fall lim_r lim_f over \
    worst_pin]
foreach row $slew_rows {
    puts [format "%-6s %-4s %-8s %6d %9s %6s %6s %6s %6s %5d  %s" {*}$row]
}

# every slew over its limit in a file, and the worst of each mode, corner and clock in the log
set table [open $reports/clock_slew_over.txt w]
puts $table [join {mode corner clock edge slew_ps limit_ps pin} \t]
set worst_over {}
foreach entry [lsort -real -decreasing -index 0 $over] {
    lassign $entry excess mode corner clock edge slew limit name
    puts $table [join [lrange $entry 1 end] \t]
    if {![dict exists $worst_over "$mode $corner $clock"]} { dict set worst_over "$mode $corner $clock" $entry }
}
close $table
dict for {group entry} $worst_over {
    lassign $entry excess mode corner clock edge slew limit name
    puts [format "FAIL: %s %s %s: %d tree pins over the %s ps slew limit, worst %s %.1f ps at %s" $mode $corner $clock \
        [dict get $pins_over $group] $limit $edge $slew $name]
}
foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $over] || [llength $failures]} { exit 1 }
