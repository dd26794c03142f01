# buffer tree below a scan_en branch driver, split by place from the loads up; the tree's cells and nets are kept
# as built (dont_touch) through every later repair
proc place_of {pin} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_by_place {loads fanout} {
    if {[llength $loads] <= $fanout} { return [list $loads] }
    set xs [lmap entry $loads { lindex $entry 1 }]
    set ys [lmap entry $loads { lindex $entry 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 $half-1] $fanout] [split_by_place [lrange $sorted $half end] $fanout]
}

# a gate with buffers or macros below it, so that it sits a level or more early on the clock tree: a bank's
# write gate, which drives its macros' write clocks through a buffer at each pin, or a gate that the tree
# builder did not copy down to its registers
proc early_gate {inst} {
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} { return 0 }
    foreach term [$output getITerms] {
        if {[$term isOutputSignal]} continue
        set load [$term getInst]
        if {[[$load getMaster] isBlock] || [string match BUF* [[$load getMaster] getName]]} { return 1 }
    }
    return 0
}

# The trees below the branch drivers beside the port: scan_en_branch_1 for the clock gates' test enables,
# scan_en_branch_2 for the gates in front of the macro enables and the early gates, and the complement
# scan_en_branch_0 for those that take scan_en inverted. The second branch is short, since the macros' enables
# are set up against the macros' clock and the early gates meet the clock 80 to 90 ps before the flops. Every buffer and inverter below the branches,
# of an earlier tree or added by another step, is taken out first. Prints the buffers and levels of each.
proc build_scan_en_trees {stage keep} {
    set block [ord::get_db_block]
    set first [$block findInst scan_en_branch_1]
    if {[$block findInst scan_en_branch_2] eq "NULL"} {
        set driver [odb::dbInst_create $block [$first getMaster] scan_en_branch_2]
        set feed [[$first findITerm A] getNet]
        set held [$feed isDoNotTouch]
        $feed setDoNotTouch 0
        [$driver findITerm A] connect $feed
        $feed setDoNotTouch $held
        [$driver findITerm Y] connect [odb::dbNet_create $block scan_en_macro_2]
        $driver setLocation {*}[$first getLocation]
        $driver setPlacementStatus PLACED
    }
    set drivers {}
    foreach sense {1 2 0} {
        set driver [$block findInst scan_en_branch_$sense]
        if {$driver ne "NULL"} { dict set drivers $sense $driver }
    }

    # loads by polarity, through buffers and inverters
    set loads {}
    set passed {}
    dict for {sense driver} $drivers {
        set queue [list [[$driver findITerm Y] getNet] [expr {$sense > 0}]]
        while {[llength $queue]} {
            set queue [lassign $queue net polarity]
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                    dict set passed $inst 1
                    lappend queue [[$inst findITerm Y] getNet] [expr {[regexp {^(CK)?INV} $master] ? !$polarity : $polarity}]
                } else {
                    lappend loads $term $polarity
                }
            }
        }
    }
    dict for {sense driver} $drivers {
        set branch [[$driver findITerm Y] getNet]
        $branch setDoNotTouch 0
        dict set branches $sense $branch
    }
    foreach {term polarity} $loads {
        set inst [$term getInst]
        set branch [expr {!$polarity ? 0 : [string match ICG* [[$inst getMaster] getName]] && ![early_gate $inst] ? 1 : 2}]
        set net [$term getNet]
        set inst [$term getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        $term disconnect
        $term connect [dict get $branches $branch]
        $inst setDoNotTouch $held
    }
    set outputs {}
    dict for {inst unused} $passed {
        $inst setDoNotTouch 0
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            $output setDoNotTouch 0
            lappend outputs $output
        }
    }
    dict for {inst unused} $passed { odb::dbInst_destroy $inst }
    foreach output $outputs { odb::dbNet_destroy $output }
    dict for {sense driver} $drivers {
        lassign [build_scan_en_tree $sense] buffers levels
        puts "$stage: scan_en tree of the gates and macro enables, branch $sense: $buffers buffers in $levels levels"
    }
    if {$keep} { keep_scan_en_trees }
}

# the tree below one branch driver, whose loads hang on its output; returns the count of buffers and levels
proc build_scan_en_tree {sense} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver [$block findInst scan_en_branch_$sense]
    set branch [[$driver findITerm Y] getNet]
    set pins {}
    foreach term [$branch getITerms] {
        if {[$term isInputSignal]} { lappend pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] }
    }
    set level 0
    set buffers {}
    while {[llength $pins] > $::scan_en_gate_branching} {
        set next {}
        set fanout [expr {$level ? $::scan_en_gate_branching : $::scan_en_gate_fanout}]
        set cell [expr {$level ? $::scan_en_gate_trunk : $::scan_en_gate_leaf}]
        foreach group [split_by_place [lmap pin $pins { concat [list $pin] [place_of $pin] }] $fanout] {
            set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group] / double($dbu)}]
            set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / [llength $group] / double($dbu)}]
            set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap entry $group { lindex $entry 0 }] \
                -location [list $x $y] -buffer_name scan_en_gate_${sense}_${level}_ -net_name scan_en_gate_${sense}_${level}_]
            set inst [$block findInst [get_full_name $buffer]]
            lappend buffers $inst
            lappend next [get_pins [$inst getName]/A]
        }
        set pins $next
        incr level
    }
    # each buffer whose loads see a slow edge on the placement estimate moves up a size
    set sizes {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set changed 0
        foreach inst [concat $buffers [list $driver]] {
            set worst 0.0
            foreach term [[[$inst findITerm Y] getNet] getITerms] {
                if {![$term isInputSignal]} continue
                set slew [get_property [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] slew_max]
                set worst [expr {max($worst, $slew)}]
            }
            set master [[$inst getMaster] getName]
            if {$worst > $::scan_en_gate_slew && [dict exists $sizes $master]} {
                $inst swapMaster [[ord::get_db] findMaster [dict get $sizes $master]]
                incr changed
            }
        }
        if {!$changed} break
    }
    $driver setDoNotTouch 1
    list [llength $buffers] $level
}

# every buffer and inverter below the branch drivers, and their nets, kept as they stand
proc keep_scan_en_trees {} {
    set block [ord::get_db_block]
    set kept 0
    foreach sense {1 2 0} {
        set driver [$block findInst scan_en_branch_$sense]
        if {$driver eq "NULL"} continue
        $driver setDoNotTouch 1
        set queue [list [[$driver findITerm Y] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            $net setDoNotTouch 1
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
                $inst setDoNotTouch 1
                incr kept
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $kept
}
