proc place_spare_field {} {
    global spare_prefix spare_cells spare_pitch tie_low
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]

    # rows by level
    set rows [$block getRows]
    set height [[[lindex $rows 0] getSite] getHeight]
    set base [tcl::mathfunc::min {*}[lmap row $rows { lindex [$row getOrigin] 1 }]]
    set levels {}
    set top_level 0
    set index 0
    foreach row $rows {
        set box [$row getBBox]
        set level [expr {([$box yMin] - $base) / $height}]
        set row_box($index) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set row_orient($index) [$row getOrient]
        set row_step($index) [$row getSpacing]
        set row_taken($index) {}
        dict lappend levels $level $index
        set top_level [expr {max($top_level, $level)}]
        incr index
    }

    # taken stretches: every placed cell, macros with their halos, placement blockages
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set first [expr {max(0, int(floor(double($y0 - $base) / $height)))}]
        set last [expr {min($top_level, int(ceil(double($y1 - $base) / $height)) - 1)}]
        for {set level $first} {$level <= $last} {incr level} {
            if {![dict exists $levels $level]} continue
            foreach index [dict get $levels $level] {
                lassign $row_box($index) rx0 ry0 rx1 ry1
                if {$x0 < $rx1 && $rx0 < $x1 && $y0 < $ry1 && $ry0 < $y1} { lappend row_taken($index) [list $x0 $x1] }
            }
        }
    }

    # free stretches of each row
    foreach index [array names row_box] {
        lassign $row_box($index) rx0 ry0 rx1 ry1
        set free {}
        set x $rx0
        foreach stretch [lsort -integer -index 0 $row_taken($index)] {
            lassign $stretch x0 x1
            if {$x0 > $x} { lappend free [list $x [expr {min($x0, $rx1)}]] }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $rx1} { lappend free [list $x $rx1] }
        set row_free($index) $free
    }

    # cluster content, widest first so that the flops sit closest to the grid point
    lassign [split $tie_low /] tie_master tie_pin
    set content {}
    foreach {kind cell count} $spare_cells {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { error "spares: no cell $cell" }
        for {set copy 0} {$copy < $count} {incr copy} { lappend content [list ${kind}_$copy $master [$master getWidth]] }
    }
    set content [lsort -integer -decreasing -index 2 $content]
    set master [$db findMaster $tie_master]
    if {$master eq "NULL"} { error "spares: no cell $tie_master" }
    lappend content [list tie_low $master [$master getWidth]]

    # A spare's own pins and obstructions must keep their spacing to the routed signal wires that pass over the
    # free sites (the flops have M2 inside), since those wires stay where they are
    set layers {}
    foreach entry $content {
        set master [lindex $entry 1]
        set name [$master getName]
        if {[info exists own_metal($name,R0)]} continue
        set shapes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] { lappend shapes {*}[$mpin getGeometry] }
        }
        set cell_width [$master getWidth]
        set cell_height [$master getHeight]
        foreach orient {R0 MX MY R180} { set own_metal($name,$orient) {} }
        foreach box $shapes {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            dict set layers $layer [$layer getSpacing]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            lappend own_metal($name,R0) [list $layer $x0 $y0 $x1 $y1]
            lappend own_metal($name,MX) [list $layer $x0 [expr {$cell_height - $y1}] $x1 [expr {$cell_height - $y0}]]
            lappend own_metal($name,MY) [list $layer [expr {$cell_width - $x1}] $y0 [expr {$cell_width - $x0}] $y1]
            lappend own_metal($name,R180) [list $layer [expr {$cell_width - $x1}] [expr {$cell_height - $y1}] \
                [expr {$cell_width - $x0}] [expr {$cell_height - $y0}]]
        }
    }
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $walker begin $wire
        while {[$walker next $shape]} {
            set pieces {}
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                if {$via eq "NULL"} continue
                lassign [$shape getViaXY] vx vy
                foreach box [$via getBoxes] {
                    lappend pieces [list [$box getTechLayer] [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
                        [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
                }
            } else {
                lappend pieces [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            foreach piece $pieces {
                lassign $piece layer x0 y0 x1 y1
                if {![dict exists $layers $layer]} continue
                set space [dict get $layers $layer]
                set x0 [expr {$x0 - $space}]
                set y0 [expr {$y0 - $space}]
                set x1 [expr {$x1 + $space}]
                set y1 [expr {$y1 + $space}]
                set first [expr {max(0, int(floor(double($y0 - $base) / $height)))}]
                set last [expr {min($top_level, int(ceil(double($y1 - $base) / $height)) - 1)}]
                for {set level $first} {$level <= $last} {incr level} {
                    lappend routed($level) [list $layer $x0 $y0 $x1 $y1]
                }
            }
        }
    }

    # one cluster in every square of the grid that holds rows, as near its centre as the free sites allow
    set width [expr {[$core xMax] - [$core xMin]}]
    set span [expr {[$core yMax] - [$core yMin]}]
    set columns [expr {int(ceil($width / ($spare_pitch * $dbu)))}]
    set lines [expr {int(ceil($span / ($spare_pitch * $dbu)))}]
    set step_x [expr {double($width) / $columns}]
    set step_y [expr {double($span) / $lines}]
    set placed {}
    set cluster 0
    set offset 0
    set kinds {}
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set sx0 [expr {[$core xMin] + round($column * $step_x)}]
            set sy0 [expr {[$core yMin] + round($line * $step_y)}]
            set sx1 [expr {[$core xMin] + round(($column + 1) * $step_x)}]
            set sy1 [expr {[$core yMin] + round(($line + 1) * $step_y)}]
            set gx [expr {($sx0 + $sx1) / 2.0}]
            set gy [expr {($sy0 + $sy1) / 2.0}]
            set candidates {}
            set first [expr {max(0, int(floor(double($sy0 - $base) / $height)))}]
            set last [expr {min($top_level, int(ceil(double($sy1 - $base) / $height)) - 1)}]
            for {set level $first} {$level <= $last} {incr level} {
                if {![dict exists $levels $level]} continue
                foreach index [dict get $levels $level] {
                    lassign $row_box($index) rx0 ry0 rx1 ry1
                    if {$ry0 < $sy0 || $ry1 > $sy1 || $rx1 <= $sx0 || $rx0 >= $sx1} continue
                    foreach stretch $row_free($index) {
                        lassign $stretch a b
                        set a [expr {max($a, $sx0)}]
                        set b [expr {min($b, $sx1)}]
                        if {$b > $a} { lappend candidates [list $index $a $b] }
                    }
                }
            }
            if {![llength $candidates]} continue

            set net [odb::dbNet_create $block ${spare_prefix}_${cluster}_low]
            set members {}
            foreach entry $content {
                lassign $entry kind master cell_width
                set master_name [$master getName]
                set order {}
                set position 0
                foreach candidate $candidates {
                    lassign $candidate index a b
                    set step $row_step($index)
                    set rx0 [lindex $row_box($index) 0]
                    set low [expr {$rx0 + int(ceil(double($a - $rx0) / $step)) * $step}]
                    set high [expr {$rx0 + int(floor(double($b - $cell_width - $rx0) / $step)) * $step}]
                    if {$low <= $high} {
                        set x [expr {$rx0 + round(($gx - $cell_width / 2.0 - $rx0) / $step) * $step}]
                        set x [expr {min(max($x, $low), $high)}]
                        set dy [expr {abs([lindex $row_box($index) 1] + $height / 2.0 - $gy)}]
                        lappend order [list [expr {abs($x + $cell_width / 2.0 - $gx) + $dy}] $position $x $low $high $dy]
                    }
                    incr position
                }

                # nearest sites first, each checked against the routed metal of its row and the rows beside it
                set best ""
                set best_distance Inf
                foreach item [lsort -real -index 0 $order] {
                    lassign $item bound position start low high dy
                    if {$bound >= $best_distance} break
                    lassign [lindex $candidates $position] index a b
                    set step $row_step($index)
                    set y [lindex $row_box($index) 1]
                    set level [expr {($y - $base) / $height}]
                    set nearby {}
                    foreach near [list [expr {$level - 1}] $level [expr {$level + 1}]] {
                        if {![info exists routed($near)]} continue
                        foreach wire $routed($near) {
                            if {[lindex $wire 3] > $low && [lindex $wire 1] < $high + $cell_width} { lappend nearby $wire }
                        }
                    }
                    for {set k 0} {$k <= ($high - $low) / $step} {incr k} {
                        set tries [expr {$k ? [list [expr {$start + $k * $step}] [expr {$start - $k * $step}]] : $start}]
                        set left 0
                        foreach x $tries {
                            if {$x < $low || $x > $high} continue
                            incr left
                            set distance [expr {abs($x + $cell_width / 2.0 - $gx) + $dy}]
                            if {$distance >= $best_distance} continue
                            set clear 1
                            foreach own $own_metal($master_name,$row_orient($index)) {
                                lassign $own layer ox0 oy0 ox1 oy1
                                set ox0 [expr {$ox0 + $x}]
                                set ox1 [expr {$ox1 + $x}]
                                set oy0 [expr {$oy0 + $y}]
                                set oy1 [expr {$oy1 + $y}]
                                foreach wire $nearby {
                                    lassign $wire wire_layer wx0 wy0 wx1 wy1
                                    if {$wire_layer eq $layer && $wx0 < $ox1 && $ox0 < $wx1 && $wy0 < $oy1 && $oy0 < $wy1} {
                                        set clear 0
                                        break
                                    }
                                }
                                if {!$clear} break
                            }
                            if {$clear} {
                                set best_distance $distance
                                set best [list $position $index $x $a $b]
                            }
                        }
                        if {!$left} break
                    }
                }
                set name ${spare_prefix}_${cluster}_$kind
                if {$best eq ""} { error "spares: no free site for $name in its grid square" }
                lassign $best position index x a b
                set pieces {}
                if {$x > $a} { lappend pieces [list $index $a $x] }
                if {$x + $cell_width < $b} { lappend pieces [list $index [expr {$x + $cell_width}] $b] }
                set candidates [lreplace $candidates $position $position {*}$pieces]
                set offset [expr {max($offset, $best_distance)}]

                set inst [odb::dbInst_create $block $master $name]
                $inst setOrient $row_orient($index)
                $inst setLocation $x [lindex $row_box($index) 1]
                $inst setPlacementStatus FIRM
                if {$kind eq "tie_low"} {
                    [$inst findITerm $tie_pin] connect $net
                } else {
                    foreach term [$inst getITerms] {
                        set mterm [$term getMTerm]
                        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { $term connect $net }
                    }
                    dict incr kinds [regsub {_\d+$} $kind {}]
                }
                lappend members $inst
            }
            foreach inst $members { $inst setDoNotTouch 1 }
            $net setDoNotTouch 1
            lappend placed {*}$members
            incr cluster
        }
    }

    if {!$cluster} { error "spares: no square of the grid holds rows" }
    set counts [join [lmap {kind cell count} $spare_cells { list $kind [dict get $kinds $kind] }] ", "]
    puts [format "spares: %d clusters on a %d by %d grid, %d spare cells (%s), %d tie cells, up to %.1f um from a grid point" \
        $cluster $columns $lines [expr {[llength $placed] - $cluster}] $counts $cluster [expr {$offset / $dbu}]]
    return $placed
}
