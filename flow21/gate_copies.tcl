# A gate that the tree builder did not copy down to its registers sits one or two buffers early, above a tree
# of its own. Its registers are grouped by the leaf buffers of that tree, the tree's buffers are taken out, and
# the gate and a copy of it for each further group drive the groups directly. Each hangs on the register tree's
# net within reach of its registers whose arrival at SS is nearest the target, a copy's delay before the flops'
# mean as the builder's copies have it, and is sized by its registers: ICGx2 for up to 8, ICGx3 for 16, ICGx4
# for 24 and ICGx5 above.
proc reconnect {term net} {
    set inst [$term getInst]
    set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    set old [$term getNet]
    if {$old ne "NULL"} { lappend held $old [$old isDoNotTouch] }
    foreach {object state} $held { $object setDoNotTouch 0 }
    if {$old ne "NULL"} { $term disconnect }
    $term connect $net
    foreach {object state} $held { $object setDoNotTouch $state }
}

proc middle_of {terms} {
    set xs {}
    set ys {}
    foreach term $terms {
        set box [[$term getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# nets of the register tree, with no gate above, each with its place and arrival at SS
proc tree_net_arrivals {} {
    set block [ord::get_db_block]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]] || [string match clkbuf_write* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set net [[$inst findITerm A] getNet]
        set gated 0
        while {$net ne "NULL"} {
            set driver ""
            foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
            if {$driver eq ""} break
            if {[string match ICG* [[$driver getMaster] getName]]} { set gated 1; break }
            set input [$driver findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        if {$gated} continue
        with_output_to_variable text { report_arrival -scene slow -digits 3 [get_pins [$inst getName]/Y] }
        if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} continue
        lappend leaves $output [list {*}[middle_of [list [$inst findITerm Y]]] [expr {($early + $late) / 2}]]
    }
    return $leaves
}

proc copy_gates_to_leaves {target reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gates {}
    set leaves {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} { lappend gates $inst }
    }
    set leaves [tree_net_arrivals]
    set lifted 0
    set copies 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        # the tree below the gate, by the buffer that drives each group of registers
        set buffers {}
        set groups {}
        set queue [list $output]
        set macro 0
        while {[llength $queue]} {
            set queue [lassign $queue net]
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set load [$term getInst]
                set master [$load getMaster]
                if {[$master isBlock] || [string match clkbuf_write* [$load getName]]} { set macro 1 }
                if {[string match BUF* [$master getName]]} {
                    lappend buffers $load
                    lappend queue [[$load findITerm Y] getNet]
                } elseif {$net ne $output} {
                    dict lappend groups $net $term
                }
            }
        }
        if {$macro || ![llength $buffers]} continue
        foreach buffer $buffers {
            $buffer setDoNotTouch 0
            foreach pin {A Y} {
                set net [[$buffer findITerm $pin] getNet]
                if {$net ne "NULL"} { $net setDoNotTouch 0 }
            }
        }
        set first 1
        dict for {net terms} $groups {
            if {$first} {
                set copy $gate
                set driven $output
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_leaf_$copies]
                foreach pin {ENA SE} { reconnect [$copy findITerm $pin] [[$gate findITerm $pin] getNet] }
                set driven [odb::dbNet_create $block [$output getName]_leaf_$copies]
                [$copy findITerm GCLK] connect $driven
                incr copies
            }
            foreach term $terms { reconnect $term $driven }
            set size [expr {[llength $terms] <= 8 ? 2 : [llength $terms] <= 16 ? 3 : [llength $terms] <= 24 ? 4 : 5}]
            regsub {^ICGx[0-9]+} [[$copy getMaster] getName] ICGx$size master
            $copy setDoNotTouch 0
            $copy swapMaster [[ord::get_db] findMaster $master]
            set place [middle_of $terms]
            reconnect [$copy findITerm CLK] [best_tree_net $leaves $place $target [expr {$reach * $dbu}]]
            $copy setLocation [lindex $place 0] [lindex $place 1]
            $copy setPlacementStatus PLACED
            set first 0
        }
        foreach buffer $buffers {
            set net [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
                odb::dbNet_destroy $net
            }
        }
        incr lifted
    }
    list $lifted $copies
}

# the tree net within reach of a place whose arrival is nearest the target, the nearer of two within 2 ps
proc best_tree_net {leaves place target reach} {
    set best {}
    foreach {leaf where} $leaves {
        lassign $where x y arrival
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$distance > $reach} continue
        set score [list [expr {abs($arrival - $target)}] $distance $leaf]
        if {![llength $best] || [lindex $score 0] < [lindex $best 0] - 2.0 ||
                ([lindex $score 0] < [lindex $best 0] + 2.0 && $distance < [lindex $best 1])} { set best $score }
    }
    if {![llength $best]} {
        set best [lindex [lsort -real -index 1 [lmap {leaf where} $leaves {
            list 0 [expr {abs([lindex $where 0] - [lindex $place 0]) + abs([lindex $where 1] - [lindex $place 1])}] $leaf
        }]] 0]
    }
    lindex $best 2
}

# A gate or copy that drives its registers directly but hangs more than the step before the target moves to
# the tree net within reach whose arrival is nearest the target, so that its registers come near the mean
proc hang_early_gates {target reach step} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves [tree_net_arrivals]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        set loads [lmap term [$output getITerms] { if {[$term isOutputSignal]} continue; set term }]
        set direct 1
        foreach term $loads {
            if {![string match SDF* [[[$term getInst] getMaster] getName]]} { set direct 0 }
        }
        if {!$direct || ![llength $loads]} continue
        with_output_to_variable text { report_arrival -scene slow -digits 3 [get_pins [$inst getName]/CLK] }
        if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} continue
        if {($early + $late) / 2 >= $target - $step} continue
        set net [best_tree_net $leaves [middle_of $loads] $target [expr {$reach * $dbu}]]
        if {$net eq [[$inst findITerm CLK] getNet]} continue
        reconnect [$inst findITerm CLK] $net
        incr moved
    }
    return $moved
}
