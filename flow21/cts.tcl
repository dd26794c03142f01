source flow21/settings.tcl
source flow2/corners.tcl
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

# The scan_en tree's nets lose dont_touch while the tree is built, since each copy of a gate takes its
# gate's test enable
set scan_en_gate_nets {}
foreach net [$block getNets] {
    if {[regexp {^scan_en_(gate|macro)_} [$net getName]] && [$net isDoNotTouch]} {
        lappend scan_en_gate_nets $net
        $net setDoNotTouch 0
    }
}

# tree, with each clock gate copied by the leaf clusters of its registers
source tools/clock_tree.tcl
set tree_cells [lsort -unique [concat $clock_buffers $clock_root]]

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

# worst transition at the slow corner at the loads of a net, against which a net that takes another clock pin
# is judged
proc net_worst_slew {net} {
    set worst 0.0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
        if {![llength $pin]} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# each held pin hangs on whichever of the tree nets driven nearest to it, or above the nearest, brings its
# macros closest to the registers' mean arrival. A macro's clock pin gets a buffer of its own for its 25 fF.
# A write gate moves between its two macros, 34 um apart, and each of their write clock pins gets a buffer
# too, because the gate alone drove both pins at 150 ps of slew at the slow corner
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
        foreach sink $sinks {
            lassign [centre [$sink getBBox]] px py
            lassign [centre [[$sink getInst] getBBox]] mx my
            set px [expr {($px + ($px > $mx ? 1.5 : -1.5) * $dbu) / double($dbu)}]
            insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]] \
                -buffer_name clkbuf_write -net_name clknet_write -location [list $px [expr {$py / double($dbu)}]]
        }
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
        if {[net_worst_slew $candidate] > $clock_slew_accept && $candidate ne [lindex $tried 0]} continue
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


# gates that the tree builder left above a tree of their own, copied down to their registers
source flow21/gate_copies.tcl
set target [expr {[mean_clock_arrival clk slow] - $gate_copy_delay}]
lassign [copy_gates_to_leaves $target $gate_copy_reach] lifted copies
estimate_parasitics -placement
set hung [hang_early_gates $target $gate_copy_reach $gate_early_step]

# tree buffers that the gates left without loads
set idle 0
set dead 1
while {$dead} {
    set dead 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr dead
        incr idle
    }
}
estimate_parasitics -placement
puts "clock tree: $lifted gates with tree buffers below them copied down to their registers, $copies copies added,\
    $hung early gates and copies hung lower, $idle idle tree buffers removed"

# clock arrival at SS of the gates and of the flops behind them, gated and not, against the flops' mean
proc gate_arrivals {corner} {
    set block [ord::get_db_block]
    set gates {}
    set gated {}
    set free {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set term [sta::sta_to_db_pin $pin]
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} continue
        set arrival [expr {($early + $late) / 2}]
        if {[string match ICG* [$master getName]]} {
            lappend gates $arrival
            continue
        }
        set driver [driver_of [$term getNet]]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            lappend gated $arrival
        } else {
            lappend free $arrival
        }
    }
    set mean [expr {([tcl::mathop::+ {*}$gated] + [tcl::mathop::+ {*}$free]) / ([llength $gated] + [llength $free])}]
    set text [format "clock tree: at %s the flops' mean is %.1f ps" $corner $mean]
    foreach {name list} [list "clock gates" $gates "gated flops" $gated "ungated flops" $free] {
        if {![llength $list]} continue
        append text [format "; %d %s %.1f to %.1f ps from it (mean %.1f)" [llength $list] $name \
            [expr {[tcl::mathfunc::min {*}$list] - $mean}] [expr {[tcl::mathfunc::max {*}$list] - $mean}] \
            [expr {[tcl::mathop::+ {*}$list] / [llength $list] - $mean}]]
    }
    puts $text
}
gate_arrivals slow
gate_arrivals fast

# The copies take their gate's test enable, so the scan_en tree of the gates and macro enables is built again
# below its branch drivers for the loads as they now are. Its buffers are sized by the repair below, for the
# gates' arrival on the tree, and kept from then on.
source flow21/scan_en_tree.tcl
build_scan_en_trees scan 0
estimate_parasitics -placement

# The hung macros load some tree nets past what their drivers were sized for, so each
# driver of a clock pin over the aim moves up a size, tree buffers to BUFx24 and gates to ICGx5
source flow21/clock_sizes.tcl
set resized 0
for {set round 0} {$round < 4} {incr round} {
    set changed [size_up_clock_drivers $clock_slew_aim]
    if {!$changed} break
    incr resized $changed
    estimate_parasitics -placement
}
set left [llength [clock_slew_misses $clock_slew_aim]]
set_max_transition -clock_path 75 [all_clocks]
puts "clock tree: $resized drivers of clock pins over $clock_slew_aim ps made larger, $left clock pins still over"
gate_arrivals slow

# The chains were stitched at placement, before the tree, so most hops joined flops on different leaves,
# whose clock paths part near the root; on-chip variation on those paths then asked for hold buffers at the
# scan inputs (4,485 in one layout). Each chain is stitched again leaf by leaf, so that most hops stay
# within the flops of one leaf buffer. Its last flop stays, since it was chosen to end the chain.
proc scan_successor {net} {
    set queue [list $net 0]
    set seen {}
    set port ""
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set master [[[$term getInst] getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set flip [expr {[regexp {^(CK)?INV} $master] ? !$inverted : $inverted}]
                set out [[[$term getInst] findITerm Y] getNet]
                if {$out ne "NULL"} { lappend queue $out $flip }
                dict set ::passed [$term getInst] 1
            } elseif {!$inverted && [[$term getMTerm] getName] eq "SI"} {
                return $term
            }
        }
        foreach term [$net getBTerms] {
            if {!$inverted && [string match scan_out* [$term getName]]} { set port $term }
        }
    }
    return $port
}
proc nearest {point places} {
    set best {}
    foreach {item place} $places {
        set distance [expr {abs([lindex $place 0] - [lindex $point 0]) + abs([lindex $place 1] - [lindex $point 1])}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $item] }
    }
    lindex $best 1
}
set hops 0
set within 0
set passed {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    set flops {}
    set term [scan_successor [$port getNet]]
    set head [$term getNet]
    while {$term ne "" && ![string match *dbBTerm* $term]} {
        lappend flops [$term getInst]
        if {[llength $flops] > 100000} { error "chain $chain does not end" }
        set term [scan_successor [[[$term getInst] findITerm QN] getNet]]
    }
    if {$term eq ""} { error "chain $chain does not reach scan_out\[$chain\]" }
    set last [lindex $flops end]
    set groups {}
    foreach inst [lrange $flops 0 end-1] {
        dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    set middles {}
    dict for {net members} $groups {
        set xs [lmap inst $members { lindex [centre [$inst getBBox]] 0 }]
        set ys [lmap inst $members { lindex [centre [$inst getBBox]] 1 }]
        dict set middles $net [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    # leaves go in order of falling clock arrival, in steps of scan_arrival_step, so that a hop between leaves
    # mostly goes to a flop clocked no later than the one that launches it and needs no hold buffer
    set leaf_arrivals {}
    dict for {net members} $groups {
        dict set leaf_arrivals $net [arrival_of [[lindex $members 0] findITerm CLK]]
    }
    set latest [tcl::mathfunc::max {*}[dict values $leaf_arrivals]]
    set steps {}
    dict for {net arrival} $leaf_arrivals {
        dict lappend steps [expr {int(($latest - $arrival) / $scan_arrival_step)}] $net
    }
    set point [centre [[lindex [$port getBPins] 0] getBBox]]
    set order {}
    foreach step [lsort -integer [dict keys $steps]] {
        set open {}
        foreach net [dict get $steps $step] { dict set open $net [dict get $middles $net] }
        while {[dict size $open]} {
            set net [nearest $point $open]
            set members [dict get $groups $net]
            dict unset open $net
            while {[llength $members]} {
                set places {}
                foreach inst $members { lappend places $inst [centre [$inst getBBox]] }
                set inst [nearest $point $places]
                set members [lsearch -all -inline -not -exact $members $inst]
                lappend order $inst
                set point [centre [$inst getBBox]]
            }
        }
    }
    lappend order $last
    set from $head
    set previous ""
    foreach inst $order {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $from
        if {$previous ne ""} {
            incr hops
            if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} { incr within }
        }
        set from [[$inst findITerm QN] getNet]
        set previous $inst
    }
}
set removed 0
set dead 1
while {$dead} {
    set dead 0
    foreach inst [dict keys $passed] {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} continue
        dict unset passed $inst
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} { odb::dbNet_destroy $out }
        incr dead
        incr removed
    }
}
puts "scan: chains stitched again by clock leaf, $within of $hops hops within one leaf, $removed idle buffers removed"

# port budgets follow the tree
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_stage 6_cts_tree

# hold waits for the routed layout's extraction, whose wires delay the short paths that placement's estimate
# leaves bare
keep_clock_tree
repair_timing -setup -setup_margin $tree_setup_margin
detailed_placement
check_placement
puts "scan: [keep_scan_en_trees] buffers and inverters of the gates' and macros' scan_en tree kept as built"
estimate_parasitics -placement
report_stage 6_cts

write_db $build/6_cts.odb
write_def $build/6_cts.def
