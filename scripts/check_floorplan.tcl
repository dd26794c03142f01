source flow/settings.tcl
set stage 5_place
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
read_db $build/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

set failures 0
proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc box {object} { list [$object xMin] [$object yMin] [$object xMax] [$object yMax] }
set die [box [$block getDieArea]]
set core [box [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

# macros
set macros {}
set columns {}
set stack {}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        if {[$master getName] eq $register_file} {
            regexp $bank_macro_pattern [$inst getName] -> bank index
            dict set columns $bank $index $inst
        } else {
            set stack $inst
        }
    }
    if {![$master isFiller]} { set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}] }
}
check {[dict size $columns] == 8 && [llength $macros] == 17 && $stack ne ""} \
    "17 macros: 16 $register_file in 8 banks and one $stack_memory"

# utilization of cells, taps and macros over the core
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {$cell_area / $core_area}]
check {abs($core_utilization - 0.63) < 1e-6} "the outline is sized for 63% utilization (settings: $core_utilization)"
check {$utilization >= 0.55 && $utilization <= 0.75} \
    "placed utilization [format %.1f [expr {100 * $utilization}]]% lies within 55 to 75%"

# macro orientation and the slice order
set pitch [expr {round($macro_pin_pitch * $dbu)}]
set slices {}
dict for {bank column} $columns {
    set want [expr {$bank % 2 ? "R0" : "MY"}]
    dict for {index inst} $column {
        check {[$inst getOrient] eq $want} "bank $bank macro $index is $want (is [$inst getOrient])"
        check {[$inst isFixed]} "bank $bank macro $index is fixed"
    }
    set upper [[dict get $column 0] getBBox]
    set lower [[dict get $column 1] getBBox]
    check {[$upper yMax] > $core_y1 - $pitch && [$upper yMin] == [$lower yMax] && [$upper xMin] == [$lower xMin]} \
        "bank $bank: macro 0 flush with the north edge, macro 1 under it"
    dict set slices [expr {$bank / 2}] [expr {$bank % 2}] [box $upper]
}
dict for {slice pair} $slices {
    set west [dict get $pair 0]
    set east [dict get $pair 1]
    set channel [expr {[lindex $east 0] - [lindex $west 2]}]
    check {$channel >= 2 * round($macro_halo * $dbu) + round($min_row_width * $dbu)} \
        "slice $slice: its columns face each other across [um $channel] um"
    if {$slice < 3} {
        set next [lindex [dict get $slices [expr {$slice + 1}] 0] 0]
        check {$next == [lindex $east 2]} "slice $slice meets slice [expr {$slice + 1}] back to back"
    }
}
check {[lindex [dict get $slices 3 1] 2] == $core_x1} "the east column is flush with the east edge"
set stack_box [box [$stack getBBox]]
check {[$stack getOrient] eq "R0" && [lindex $stack_box 3] > $core_y1 - $pitch
       && [lindex $stack_box 2] == [lindex [dict get $slices 0 0] 0]
       && [lindex $stack_box 0] >= $core_x0 + round($west_strip * $dbu) - 1} \
    "the stack macro is R0 at the north edge, between the west strip and column 0"

# keep-outs: rows and cells clear of every macro's halo, no short rows
set halo [expr {round($macro_halo * $dbu) - 1}]
set keep_out [lmap inst $macros {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}]
set short_rows 0
set close_rows 0
foreach row [$block getRows] {
    set row_box [box [$row getBBox]]
    if {[lindex $row_box 2] - [lindex $row_box 0] < round($min_row_width * $dbu)} { incr short_rows }
    foreach zone $keep_out { if {[overlaps $row_box $zone]} { incr close_rows; break } }
}
check {$short_rows == 0} "no row is shorter than $min_row_width um ($short_rows are)"
check {$close_rows == 0} "no row lies within $macro_halo um of a macro ($close_rows do)"
set close_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell_box [box [$inst getBBox]]
    foreach zone $keep_out { if {[overlaps $cell_box $zone]} { incr close_cells; break } }
}
check {$close_cells == 0} "no cell lies within $macro_halo um of a macro ($close_cells do)"

# pin sides: memory channels south, slot k under slice k, the rest west, nothing north or east
set wrong_side {}
set wrong_slot {}
set high_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend wrong_side $name; continue }
    foreach pin $pins {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 7} { lappend high_pins $name }
            set south [expr {[$shape yMin] == $die_y0}]
            set west [expr {[$shape xMin] == $die_x0}]
            if {[string match mem_* $name] ? !$south : !$west} { lappend wrong_side $name }
            set slot -1
            if {[regexp {^mem_(?:a_addr|w_data|r_data)\[(\d+)\]$} $name -> bit]} { set slot [expr {$bit / 32}] }
            if {[regexp {^mem_(?:a|r)_thread\[(\d+)\]$} $name -> bit]} { set slot [expr {$bit / 5}] }
            if {[regexp {^mem_(?:a|r)_slot_valid\[(\d+)\]$} $name -> bit]} { set slot $bit }
            if {$slot >= 0} {
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                if {$x < [lindex [dict get $slices $slot 0] 0] || $x > [lindex [dict get $slices $slot 1] 2]} {
                    lappend wrong_slot $name
                }
            }
        }
    }
}
check {![llength $wrong_side]} "memory pins on the south edge, all others west ([lrange $wrong_side 0 4])"
check {![llength $wrong_slot]} "slot k of each memory bus lies under slice k ([lrange $wrong_slot 0 4])"
check {![llength $high_pins]} "no signal pin above M7 ([lrange $high_pins 0 4])"

# routing layers
check {$top_signal_layer eq "M7" && [regexp {^M([1-7])-M7$} $signal_layers]} \
    "signal routing within M1 to M7 (settings: $signal_layers)"
check {[$block getMaxRoutingLayer] == 7 && [$block getMinRoutingLayer] >= 1} \
    "the database routes signals on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
set high_wires 0
set walker [odb::dbWireShapeItr]
set segment [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $walker begin $wire
    while {[$walker next $segment]} {
        if {![$segment isVia] && [[$segment getTechLayer] getRoutingLevel] > 7} { incr high_wires; break }
    }
}
check {$high_wires == 0} "no signal net is routed above M7 ($high_wires are)"

# every third M7 track kept free of block metal
set m7 [$tech findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved {}
set index 0
foreach x $tracks {
    if {$index % $m7_reserve_every == $m7_reserve_phase} { lappend reserved $x }
    incr index
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape getTechLayer] ne $m7 || [$shape yMin] > $die_y0 || [$shape yMax] < $die_y1} continue
    dict set blocked [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {[$shape xMax] - [$shape xMin]}]
}
set open 0
foreach x $reserved {
    if {![dict exists $blocked $x] || [dict get $blocked $x] < 2 * $half} { incr open }
}
check {$open == 0} "each of the [llength $reserved] reserved M7 tracks has a full-height obstruction ($open lack one)"
proc on_reserved {x0 x1} {
    global reserved half m7_reserve_every
    set step [expr {[lindex $reserved 1] - [lindex $reserved 0]}]
    set first [lindex $reserved 0]
    set k [expr {int(floor(double($x1 + $half - $first) / $step))}]
    set track [expr {$first + $k * $step}]
    expr {$k >= 0 && $track - $half < $x1 && $x0 < $track + $half}
}
set metal 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set pieces [expr {[$shape isVia] ? [$shape getViaBoxes] : [list $shape]}]
            foreach piece $pieces {
                if {[$piece getTechLayer] eq $m7 && [on_reserved [$piece xMin] [$piece xMax]]} { incr metal }
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $walker begin $wire
    while {[$walker next $segment]} {
        # a via counts with its whole outline when either of its metals is M7
        if {[$segment isVia]} {
            set via [$segment getTechVia]
            if {$via eq "NULL"} { set via [$segment getVia] }
            if {$via eq "NULL" || ([$via getTopLayer] ne $m7 && [$via getBottomLayer] ne $m7)} continue
        } elseif {[$segment getTechLayer] ne $m7} {
            continue
        }
        if {[on_reserved [$segment xMin] [$segment xMax]]} { incr metal }
    }
}
check {$metal == 0} "no block metal on a reserved M7 track ($metal shapes)"

# scan chains, where the flops are stitched
# loads reached through buffers and pairs of inverters, as repair leaves them
proc through_buffers {net} {
    set found {}
    set queue [list $net 0]
    set visited {}
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set flip [expr {[regexp {^(CK)?INV} $master] ? !$inverted : $inverted}]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] $flip }
                }
            } elseif {!$inverted} {
                lappend found $term
            }
        }
        if {!$inverted} { lappend found {*}[$net getBTerms] }
    }
    return $found
}
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
        if {$driver eq ""} break
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}
# spare flops of an ECO's spare field stand outside the chains until a fix uses them
set flops [lmap inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set inst
}]
if {[llength $flops]} {
    set seen {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set want [expr {$chain == $scan_axi_chain ? "axi_clk" : "clk"}]
        set net [[$block findBTerm scan_in\[$chain\]] getNet]
        set length 0
        set clocks {}
        set ended 0
        set last ""
        while {$length <= [llength $flops]} {
            set next ""
            foreach term [through_buffers $net] {
                if {[string match *dbBTerm* $term]} {
                    if {[$term getName] eq "scan_out\[$chain\]"} { set ended 1 }
                } elseif {[[$term getMTerm] getName] eq "SI"} {
                    set next [$term getInst]
                }
            }
            if {$next eq "" || [dict exists $seen $next]} break
            dict set seen $next 1
            dict set clocks [clock_port $next] 1
            set last $next
            incr length
            set net [[$next findITerm QN] getNet]
        }
        check {$ended && $length > 0} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($length flops)"
        check {[dict keys $clocks] eq $want} "chain $chain holds only $want registers ([dict keys $clocks])"
        check {$last ne "" && ![string match $scan_sync_pattern [$last getName]]} \
            "chain $chain does not end on a synchronizer's first stage"
    }
    check {[dict size $seen] == [llength $flops]} "the chains hold all [llength $flops] scan flops ([dict size $seen])"
    set enables [through_buffers [[$block findBTerm scan_en] getNet]]
    set enabled [llength [lmap term $enables {
        if {[string match *dbBTerm* $term] || [[$term getMTerm] getName] ne "SE"} continue
        set term
    }]]
    set gates [llength [lmap inst [$block getInsts] { if {![string match ICG* [[$inst getMaster] getName]]} continue; set inst }]]
    check {$enabled == [llength $flops] + $gates} "scan_en reaches every scan flop and clock gate ($enabled of [expr {[llength $flops] + $gates}])"
}

puts "[expr {$failures ? "FAIL" : "PASS"}]: floorplan check of $stage, $failures failed"
if {$failures} { exit 1 }
