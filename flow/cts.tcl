source flow/settings.tcl
source flow/corners.tcl
read_db $build/5_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_dont_use $repair_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock wires go on M5 and above, where the resistance is far below the platform's estimate
set_wire_rc -clock -layer M5

# the macros' clock pins leave the tree builder, which would else give them a tree of their own; a bank's
# write clock comes from its own write gate, and that gate's clock pin leaves with the macros it drives
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return NULL
}
set held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $register_file $stack_memory]} continue
    foreach pin {rclk wclk} {
        set term [$inst findITerm $pin]
        set driver [driver_of [$term getNet]]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set term [[$driver getInst] findITerm CLK]
        }
        if {[dict exists $held $term]} continue
        dict set held $term [$term getNet]
    }
}
dict for {term net} $held {
    $term disconnect
}
puts "clock tree: [dict size $held] macro and write-gate clock pins held out"

# tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root BUFx24_ASAP7_75t_L
# a skew target of 30 ps left registers 56 ps after the flops' mean arrival, past sign-off's 34 ps for
# registers on port paths, which with scan_en are all of them; at 10 ps the spread closed to 28 ps
set max_skew 10
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $max_skew -no_inverters -no_gate_clones
set tree_cells [concat $clock_buffers $clock_root]

# nets of the tree below a clock net, each with the place of its driver
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc tree_nets {net} {
    set nets {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[[$inst getMaster] getName] ni $::tree_cells} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        lappend nets [concat [list $out] [centre [$inst getBBox]]] {*}[tree_nets $out]
    }
    return $nets
}

# arrival at a pin at the slow corner, midway between early and late
proc arrival_of {term} {
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late
    expr {($early + $late) / 2}
}

# each held pin hangs on whichever of the tree nets driven nearest to it, or above the nearest, brings its
# macros closest to the registers' mean arrival. A macro's clock pin gets a buffer of its own for its 25 fF;
# a write gate moves between its two macros' pins and takes the largest plain size, which drives them
# directly, since a buffer behind it would leave the macros a stage late (the DC kind needs 40 ps more setup
# at SE, which scan_en cannot give it)
set macro_buffer BUFx12f_ASAP7_75t_L
set write_gate ICGx5_ASAP7_75t_L
set candidates 8
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [mean_clock_arrival clk slow]
set late {}
set trees {}
dict for {term net} $held {
    if {![dict exists $trees $net]} { dict set trees $net [tree_nets $net] }
    set inst [$term getInst]
    set gate [string match ICG* [[$inst getMaster] getName]]
    set sinks {}
    if {$gate} {
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![$load isOutputSignal]} { lappend sinks $load }
        }
        set xs [lmap sink $sinks { lindex [centre [$sink getBBox]] 0 }]
        set ys [lmap sink $sinks { lindex [centre [$sink getBBox]] 1 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lassign [centre [[[lindex $sinks 0] getInst] getBBox]] mx my
        set x [expr {$x + ($x > $mx ? 2 : -2) * $dbu}]
        $inst swapMaster [[ord::get_db] findMaster $write_gate]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
    } else {
        lassign [centre [$term getBBox]] x y
        lassign [centre [$inst getBBox]] mx my
        set x [expr {$x + ($x > $mx ? 1.5 : -1.5) * $dbu}]
        lappend sinks $term
    }
    set nearest [lsort -real -index 0 [lmap entry [dict get $trees $net] {
        lassign $entry candidate dx dy
        list [expr {abs($dx - $x) + abs($dy - $y)}] $candidate
    }]]
    set head $term
    $term connect [lindex $nearest 0 1]
    if {!$gate} {
        set buffer [insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins [$inst getName]/[[$term getMTerm] getName]] \
            -buffer_name clkbuf_macro -net_name clknet_macro -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]]
        set head [$block findITerm [get_full_name $buffer]/A]
    }
    set tried [lmap entry [lrange $nearest 0 $candidates-1] { lindex $entry 1 }]
    set upper [lindex $nearest 0 1]
    for {set level 0} {$level < 3} {incr level} {
        set driver [driver_of $upper]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tree_cells} break
        set upper [[[$driver getInst] findITerm A] getNet]
        if {[driver_of $upper] eq "NULL"} break
        lappend tried $upper
    }
    set best {}
    foreach candidate $tried {
        $head disconnect
        $head connect $candidate
        estimate_parasitics -placement
        set offset [expr {[arrival_of [lindex $sinks 0]] - $target}]
        if {![llength $best] || abs($offset) < abs([lindex $best 0])} { set best [list $offset $candidate] }
    }
    $head disconnect
    $head connect [lindex $best 1]
    estimate_parasitics -placement
    foreach sink $sinks {
        lappend late [expr {[arrival_of $sink] - $target}]
    }
}
puts [format "clock tree: %d macro clock pins hung on the register tree, %.1f to %.1f ps from the mean of %.1f ps" \
    [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $target]
set target [mean_clock_arrival clk slow]

# axi_clk is balanced to clk, since paths between them are timed at one core period: buffers go in at its
# root until its mean arrival at the slow corner is within half a buffer of clk's
set axi_net [[$block findBTerm axi_clk] getNet]
set delay_buffer BUFx4_ASAP7_75t_L
set gap [expr {$target - [mean_clock_arrival axi_clk slow]}]
set step 0
set added 0
while {$gap > $step / 2.0 && $added < 16} {
    lassign [centre [[[lindex [$axi_net getITerms] 0] getInst] getBBox]] x y
    insert_buffer -buffer_cell $delay_buffer -net [get_nets [$axi_net getName]] -buffer_name clkbuf_axi_delay \
        -net_name clknet_axi_delay -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    estimate_parasitics -placement
    set before $gap
    set gap [expr {$target - [mean_clock_arrival axi_clk slow]}]
    set step [expr {$before - $gap}]
    incr added
}
puts "clock tree: $added buffers at the root of axi_clk, [format %.1f $gap] ps left to clk's mean of [format %.1f $target] ps"

# port budgets follow the tree
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_stage 6_cts_tree

repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 6_cts

write_db $build/6_cts.odb
write_def $build/6_cts.def
