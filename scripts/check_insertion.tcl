source flow/settings.tcl

# a typical corner beside the flow's slow and fast ones, as in the clock report
rename define_corners flow_define_corners
proc define_corners {args} { flow_define_corners {*}$args typical }
source flow/corners.tcl
rename define_corners {}
rename flow_define_corners define_corners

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
if {[info exists ::env(INSERTION_INPUT)]} { set design_file $::env(INSERTION_INPUT) }
if {![file exists $design_file]} {
    puts "FAIL: no layout $design_file"
    exit 1
}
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

# a register that hangs straight on a clock port means that no tree was built
set clocks {clk axi_clk}
foreach port $clocks {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]]] {
        if {[get_property $pin is_register_clock]} {
            puts "FAIL: registers hang straight on $port, so [file tail $design_file] has no clock tree"
            exit 1
        }
    }
}
set ::clock_tree_built 1

# a known bad case changes the loaded layout
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

# routed parasitics of each corner, beside the database (final.spef for 8_final)
set stem [file rootname [file tail $design_file]]
if {$stem eq "8_final"} { set stem final }
foreach {corner process} $corners {
    set found {}
    foreach name [list ${stem}_$corner.spef $stem.spef] {
        set spef [file join [file dirname $design_file] $name]
        if {[file exists $spef]} {
            set found $spef
            break
        }
    }
    if {$found eq ""} {
        puts "FAIL: no $stem.spef or ${stem}_$corner.spef beside [file tail $design_file]"
        exit 1
    }
    read_spef -corner $corner $found
}
read_sdc constraints/func.sdc

# flop_arrivals skips a pin whose arrival it cannot read, so the flops are counted apart and must all be there
proc flop_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        lappend pins $pin
    }
    return $pins
}

# mean insertion delay at each corner
set limit 210.0
set failures {}
set means {}
puts "\nmean insertion delay (ps): flop clock-pin arrival midway between early and late, without clock gates\
    and macros"
puts [format "%-8s %6s %8s %8s %8s" clock flops $slow_corner $typical_corner $fast_corner]
foreach clock $clocks {
    set flops [llength [flop_pins $clock]]
    set row [list $clock $flops]
    foreach {corner process} $corners {
        set arrivals [flop_arrivals $clock $corner]
        if {$flops == 0 || [llength $arrivals] != $flops} {
            lappend failures "$clock $process: arrivals read at [llength $arrivals] of $flops flop clock pins"
            lappend row -
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        dict set means $clock $process $mean
        lappend row [format %.1f $mean]
    }
    puts [format "%-8s %6d %8s %8s %8s" {*}$row]
}

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} { exit 1 }
set mean [dict get $means clk $slow_corner]
set verdict [expr {$mean <= $limit ? "PASS" : "FAIL"}]
puts [format "%s: clk mean insertion at %s %.1f ps in %s, limit %.0f ps" $verdict $slow_corner $mean \
    [file tail $design_file] $limit]
if {$verdict eq "FAIL"} { exit 1 }
