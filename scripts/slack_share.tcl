source flow/settings.tcl
source flow/corners.tcl

# the routed layout and sign-off's parasitics beside it
set design_file $::env(SHARE_INPUT)
if {![file exists $design_file]} {
    puts "FAIL: no layout $design_file"
    exit 1
}
set spef [file join [file dirname $design_file] final.spef]
if {![file exists $spef]} {
    puts "FAIL: no final.spef beside $design_file"
    exit 1
}
read_db $design_file
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef -corner slow $spef
read_spef -corner fast $spef

# a known bad case changes the loaded layout
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

# setup slack at SS into the data input of every clocked flop; spare flops have no clock and are left out
set floor 102.0
set slacks {}
set untimed 0
foreach pin [all_registers -edge_triggered -data_pins] {
    set term [sta::sta_to_db_pin $pin]
    if {[[$term getMTerm] getName] ne "D" || ![string match SDF* [[[$term getInst] getMaster] getName]]} continue
    set clock_net [[[$term getInst] findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [string match spare_* [$clock_net getName]]} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
        puts "FAIL: unread setup slack '$slack' at [get_full_name $pin]"
        exit 1
    }
    if {$slack > 1e6} {
        incr untimed
        continue
    }
    lappend slacks $slack
}
if {![llength $slacks]} {
    puts "FAIL: no flop data inputs found"
    exit 1
}
set bins {0 25 50 102}
set counts [lrepeat [expr {[llength $bins] + 1}] 0]
set above 0
foreach slack $slacks {
    set bin 0
    foreach edge $bins {
        if {$slack >= $edge} { incr bin }
    }
    lset counts $bin [expr {[lindex $counts $bin] + 1}]
    if {$slack >= $floor} { incr above }
}
puts "\nsetup slack at $slow_corner into flop data inputs of [file tail $design_file]"
puts [format "%-16s %7s" "slack (ps)" inputs]
set labels [list "under 0" "0 to 25" "25 to 50" "50 to 102" "102 or more"]
foreach label $labels count $counts {
    puts [format "%-16s %7d" $label $count]
}
puts "$untimed flop data inputs with no timed path, left out"
set share [expr {100.0 * $above / [llength $slacks]}]
puts [format "%.0f ps or more: %d of %d, %.1f%%" $floor $above [llength $slacks] $share]

# the bar, when one is set
if {[info exists ::env(SHARE_FLOOR_PCT)]} {
    set bar $::env(SHARE_FLOOR_PCT)
    if {![string is double -strict $bar]} {
        puts "FAIL: share bar '$bar' is not a percentage"
        exit 1
    }
    if {$share >= $bar} {
        puts [format "PASS: %.2f%% of flop data inputs with %.0f ps or more at %s, bar %s%%" $share $floor $slow_corner $bar]
    } else {
        puts [format "FAIL: %.2f%% of flop data inputs with %.0f ps or more at %s, below the bar of %s%%" $share $floor \
            $slow_corner $bar]
        exit 1
    }
}
