# The cluster routes over the block only on its own M7 tracks, so every routing layer under the supply pins
# is covered. The covers leave a window at each signal pin, and on M7 the tracks kept for the cluster.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

# supply pins
set supply_level 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set supply_level [expr {max($supply_level, [[$box getTechLayer] getRoutingLevel])}]
        }
    }
}
if {$supply_level == 0} { error "the block has no supply pins" }
set covered {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $supply_level} { lappend covered $layer }
}

# M7: the tracks kept for the cluster are the full-height obstructions in the database. Every other M7 track
# is covered by a wire of minimum width over the full height, which is what the block may place there. A band
# over two tracks would be a wide shape, and its ends at the block's edge would keep a cluster wire on the
# next track off its slot.
set m7 [$tech findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= $die_y0 && [$box yMax] >= $die_y1} {
        lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set reserved [lsort -integer -unique $reserved]
if {![llength $reserved]} { error "no M7 track is kept for the cluster in $build/8_final.odb" }
set block_tracks {}
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$x ni $reserved} { lappend block_tracks $x }
}
set m7_cover [lmap x $block_tracks { list [expr {$x - $half}] $die_y0 [expr {$x + $half}] $die_y1 }]

# block shapes on M7: wires, vias and the power grid's pads
proc via_boxes {via x y layer} {
    set found {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            lappend found [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
                [expr {$y + [$box yMax]}]]
        }
    }
    return $found
}
set m7_shapes {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach piece [$box getViaBoxes] {
                    if {[$piece getTechLayer] eq $m7} {
                        lappend m7_shapes [list [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]
                    }
                }
            } elseif {[$box getTechLayer] eq $m7} {
                lappend m7_shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            lappend m7_shapes {*}[via_boxes $via $x $y $m7]
        } elseif {[$shape getTechLayer] eq $m7} {
            lappend m7_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}

# the covers are true only while every block shape on M7 lies on one of the block's tracks, within its width
set strays 0
foreach piece $m7_shapes {
    lassign $piece x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2}]
    set at [lsearch -integer -bisect $block_tracks $centre]
    set nearest [lrange $block_tracks [expr {max($at, 0)}] [expr {$at + 1}]]
    set track [lindex [lsort -integer -index 0 [lmap x $nearest { list [expr {abs($x - $centre)}] $x }]] 0 1]
    if {$x0 < $track - $half || $x1 > $track + $half} {
        if {[incr strays] <= 10} { puts "views: M7 shape [um $x0] [um $y0] [um $x1] [um $y1] lies off the block's tracks" }
    }
}
puts "views: [llength $m7_shapes] block shapes on M7, [llength $reserved] kept tracks, $strays shapes off the block's\
    [llength $block_tracks] tracks"
if {$strays} { error "the block's M7 metal does not keep to its own tracks" }

# windows at the signal pins: the pin with the layer's spacing around it, and a pitch further inward, so that
# a wire that ends on the pin keeps its end-of-line spacing to the cover
set windows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set space [$layer getSpacing]
            set inward [$layer getPitch]
            set x0 [expr {[$box xMin] - $space}]
            set y0 [expr {[$box yMin] - $space}]
            set x1 [expr {[$box xMax] + $space}]
            set y1 [expr {[$box yMax] + $space}]
            if {[$box xMin] <= $die_x0} { set x1 [expr {[$box xMax] + $inward}] }
            if {[$box xMax] >= $die_x1} { set x0 [expr {[$box xMin] - $inward}] }
            if {[$box yMin] <= $die_y0} { set y1 [expr {[$box yMax] + $inward}] }
            if {[$box yMax] >= $die_y1} { set y0 [expr {[$box yMin] - $inward}] }
            dict lappend windows [$layer getName] [list [expr {max($x0, $die_x0)}] [expr {max($y0, $die_y0)}] \
                [expr {min($x1, $die_x1)}] [expr {min($y1, $die_y1)}]]
        }
    }
}

# The die less a set of windows, as rectangles: cells of the grid that the windows' edges make, merged up
# each column and then across columns of equal span. Pins along a west or east edge give few rectangles
# this way, and pins along a south or north edge few with the axes swapped, so the shorter list is kept.
proc columns_without {area holes} {
    lassign $area ax0 ay0 ax1 ay1
    set xs [list $ax0 $ax1]
    set ys [list $ay0 $ay1]
    foreach hole $holes {
        lassign $hole x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    array set open {}
    foreach hole $holes {
        lassign $hole x0 y0 x1 y1
        for {set i [lsearch -exact -integer -sorted $xs $x0]} {[lindex $xs $i] < $x1} {incr i} {
            for {set j [lsearch -exact -integer -sorted $ys $y0]} {[lindex $ys $j] < $y1} {incr j} {
                set open($i,$j) 1
            }
        }
    }
    set spans {}
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set start -1
        for {set j 0} {$j < [llength $ys]} {incr j} {
            set solid [expr {$j < [llength $ys] - 1 && ![info exists open($i,$j)]}]
            if {$solid && $start < 0} { set start $j }
            if {!$solid && $start >= 0} {
                dict lappend spans [list [lindex $ys $start] [lindex $ys $j]] $i
                set start -1
            }
        }
    }
    set rects {}
    dict for {span columns} $spans {
        lassign $span y0 y1
        set first [lindex $columns 0]
        set last $first
        foreach column [lrange $columns 1 end] {
            if {$column != $last + 1} {
                lappend rects [list [lindex $xs $first] $y0 [lindex $xs [expr {$last + 1}]] $y1]
                set first $column
            }
            set last $column
        }
        lappend rects [list [lindex $xs $first] $y0 [lindex $xs [expr {$last + 1}]] $y1]
    }
    return $rects
}

proc swap_axes {rects} { lmap rect $rects { lassign $rect x0 y0 x1 y1; list $y0 $x0 $y1 $x1 } }

proc die_without {holes} {
    global die_x0 die_y0 die_x1 die_y1
    set upright [columns_without [list $die_x0 $die_y0 $die_x1 $die_y1] $holes]
    set across [swap_axes [columns_without [list $die_y0 $die_x0 $die_y1 $die_x1] [swap_axes $holes]]]
    expr {[llength $across] < [llength $upright] ? $across : $upright}
}

set obstructions "  OBS\n"
foreach layer $covered {
    set name [$layer getName]
    set holes [expr {[dict exists $windows $name] ? [dict get $windows $name] : {}}]
    if {$layer eq $m7} {
        if {[llength $holes]} { error "the block has signal pins on M7, where the cluster's tracks run" }
        set rects $m7_cover
    } else {
        set rects [die_without $holes]
    }
    if {[llength $holes]} {
        append obstructions "    LAYER $name DESIGNRULEWIDTH [um [$layer getWidth]] ;\n"
    } else {
        append obstructions "    LAYER $name ;\n"
    }
    foreach rect $rects {
        append obstructions "      RECT [join [lmap value $rect { um $value }]] ;\n"
    }
}
append obstructions "  END\n"

# pins as the writer gives them, then the covers in place of its obstructions
set abstract $views/${design}_pins.lef
write_abstract_lef -bloat_occupied_layers $abstract
set channel [open $abstract]
set text [read $channel]
close $channel
file delete $abstract
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\nEND $design\n" $text $start]
if {$start < 0 || $end < 0} { error "no obstruction section in the abstract" }
set channel [open $views/$design.lef w]
puts -nonewline $channel "[string range $text 0 $start]$obstructions[string range $text [expr {$end + 7}] end]"
close $channel
puts "views: wrote $views/$design.lef, [llength $covered] layers covered, [llength $m7_cover] M7 tracks covered and\
    [llength $reserved] open, [llength [concat {*}[dict values $windows]]] pin windows"
