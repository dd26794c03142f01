source flow/settings.tcl
source flow/eco_settings.tcl
set stage 8_final
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
read_db $build/$stage.odb
set block [ord::get_db_block]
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
proc few {items} { join [lrange $items 0 4] " " }
lassign [split $tie_low /] tie_master tie_pin

# spares and tie cells by cluster
set clusters {}
set tie_of {}
set ties {}
set strays {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}_* $name]} continue
    if {[regexp "^${spare_prefix}_(\\d+)_tie_low\$" $name -> cluster]} {
        dict lappend ties $cluster $inst
    } elseif {[regexp "^${spare_prefix}_(\\d+)_(\[a-z0-9\]+)_(\\d+)\$" $name -> cluster kind copy]} {
        dict lappend clusters $cluster [list $kind $inst]
    } else {
        lappend strays $name
    }
}
check {[dict size $clusters] > 0} "the layout holds a spare field ([dict size $clusters] clusters)"
check {[dict size $clusters] == $spare_clusters} \
    "[dict size $clusters] clusters, as the specification's $spare_clusters"
check {![llength $strays]} "no other cell carries the prefix ${spare_prefix}_ ([few $strays])"

# content of each cluster and the whole mix
set cells_by_kind {}
foreach {kind cell count} $spare_cells {
    dict set want $kind [list $cell $count]
    dict set cells_by_kind $kind {}
}
set wrong_content {}
set wrong_cell {}
set unknown {}
dict for {cluster members} $clusters {
    set have {}
    foreach member $members {
        lassign $member kind inst
        if {![dict exists $want $kind]} { lappend unknown [$inst getName]; continue }
        dict incr have $kind
        dict lappend cells_by_kind $kind $inst
        if {[[$inst getMaster] getName] ne [lindex [dict get $want $kind] 0]} { lappend wrong_cell [$inst getName] }
    }
    foreach {kind cell count} $spare_cells {
        if {![dict exists $have $kind] || [dict get $have $kind] != $count} { lappend wrong_content $cluster }
    }
}
check {![llength $unknown]} "every spare is of a kind of the specification ([few $unknown])"
check {![llength $wrong_cell]} "every spare is the specification's cell for its kind ([few $wrong_cell])"
check {![llength [lsort -unique $wrong_content]]} \
    "every cluster holds the specification's content ([few [lsort -unique -integer $wrong_content]])"
foreach {kind cell count} $spare_cells {
    set total [llength [dict get $cells_by_kind $kind]]
    check {$total == $spare_clusters * $count} "$total spares of kind $kind ($cell), as the specification's [expr {$spare_clusters * $count}]"
}
set spares [concat {*}[dict values $cells_by_kind]]

# one tie cell in each cluster, whose net feeds only that cluster's spares
set tie_count {}
set bad_ties {}
dict for {cluster members} $clusters {
    if {![dict exists $ties $cluster] || [llength [dict get $ties $cluster]] != 1} {
        lappend tie_count $cluster
        continue
    }
    set tie [dict get $ties $cluster]
    set net [[$tie findITerm $tie_pin] getNet]
    if {[[$tie getMaster] getName] ne $tie_master || $net eq "NULL" || [llength [$net getBTerms]]} {
        lappend bad_ties [$tie getName]
        continue
    }
    foreach term [$net getITerms] {
        set owner [$term getInst]
        if {$owner eq $tie} continue
        if {![regexp "^${spare_prefix}_${cluster}_" [$owner getName]] || ![$term isInputSignal]} {
            lappend bad_ties [$tie getName]
            break
        }
    }
    dict set tie_of $cluster $tie
}
check {![llength $tie_count]} "every cluster has exactly one tie cell ([few $tie_count])"
check {![llength $bad_ties]} \
    "every tie cell is $tie_master and drives only its own cluster's spare inputs ([few $bad_ties])"
set orphans [lmap cluster [dict keys $ties] { if {[dict exists $clusters $cluster]} continue; set cluster }]
check {![llength $orphans]} "no tie cell without a cluster ([few $orphans])"

# spares and rewired pins of a fix file
set fix ""
if {[info exists ::env(SPARE_FIX)]} { set fix $::env(SPARE_FIX) }
set used {}
if {$fix ne ""} {
    set lines {}
    set unparsed {}
    if {[catch {open $fix} channel]} {
        lappend unparsed "unreadable"
    } else {
        set lines [split [read $channel] \n]
        close $channel
    }
    set strangers {}
    set rewired {}
    set number 0
    foreach line $lines {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        if {![llength $fields] || [string match #* [lindex $fields 0]]} continue
        if {[llength $fields] != 6 || [lindex $fields 0] ni {spare rewire}} { lappend unparsed $number; continue }
        if {[lindex $fields 0] eq "rewire"} {
            lassign $fields - name cell pin old_net new_net
            set inst [$block findInst $name]
            set term NULL
            if {$inst ne "NULL" && [[$inst getMaster] getName] eq $cell} { set term [$inst findITerm $pin] }
            if {$term eq "NULL" || [[$term getMTerm] getIoType] ne "INPUT" || [$term getNet] eq "NULL"
                    || [[$term getNet] getName] ne $new_net} {
                lappend rewired $name/$pin
            }
            continue
        }
        lassign $fields - cluster name cell pin net
        set inst [$block findInst $name]
        if {![string is digit -strict $cluster] || $inst eq "NULL" || $inst ni $spares
                || ![regexp "^${spare_prefix}_${cluster}_\[a-z0-9\]+_\\d+\$" $name]
                || [[$inst getMaster] getName] ne $cell || [$inst findITerm $pin] eq "NULL"} {
            lappend strangers $name/$pin
        } elseif {[dict exists $used $name $pin] && [dict get $used $name $pin] ne $net} {
            lappend unparsed $number
        } else {
            dict set used $name $pin $net
        }
    }
    check {![llength $unparsed]} "the fix file $fix is read and every line parsed ([few $unparsed])"
    check {![llength $strangers]} \
        "every spare that the fix names is a spare of its cluster, with the cell and pin given ([few $strangers])"
    check {![llength $rewired]} \
        "every pin that the fix rewires is an input of the cell given and on its new net ([few $rewired])"

    # used spares on their nets, off the tie nets
    set tie_nets [lmap tie [dict values $tie_of] { [$tie findITerm $tie_pin] getNet }]
    set unlisted {}
    set misplaced {}
    set tied {}
    dict for {name pins} $used {
        set inst [$block findInst $name]
        regexp "^${spare_prefix}_(\\d+)_(\[a-z0-9\]+)_" $name -> cluster kind
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            set net [$term getNet]
            if {![dict exists $pins $pin]} {
                lappend unlisted $name/$pin
            } elseif {$net eq "NULL" || [$net getName] ne [dict get $pins $pin]} {
                lappend misplaced $name/$pin
            }
            if {$net eq "NULL" || ($net ni $tie_nets && ![string match ${spare_prefix}_*_low [$net getName]])} continue
            if {$kind ne "flop" || $pin ni {SE SI} || [$net getName] ne "${spare_prefix}_${cluster}_low"} {
                lappend tied $name/$pin
            }
        }
    }
    check {![llength $unlisted]} "the fix gives every signal pin of each spare that it uses ([few $unlisted])"
    check {![llength $misplaced]} "every pin of a used spare is on the net that the fix gives ([few $misplaced])"
    check {![llength $tied]} \
        "no pin of a used spare is on a tie net, except a flop's SE and SI on its own cluster's ([few $tied])"
}

# inputs on the tie net, outputs open
set untied {}
set driven {}
foreach inst $spares {
    if {[dict exists $used [$inst getName]]} continue
    regexp "^${spare_prefix}_(\\d+)_" [$inst getName] -> cluster
    set tie_net NULL
    if {[dict exists $tie_of $cluster]} { set tie_net [[[dict get $tie_of $cluster] findITerm $tie_pin] getNet] }
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$term getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$net eq "NULL" || $net ne $tie_net} { lappend untied [$inst getName]/[$mterm getName] }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend driven [$inst getName]/[$mterm getName]
        }
    }
}
set unused ""
if {$fix ne ""} { set unused ", but those that the fix uses" }
check {![llength $untied]} "every spare input is on its cluster's tie net$unused ([few $untied])"
check {![llength $driven]} "every spare output is open$unused ([few $driven])"

# field left after the fix
if {$fix ne ""} {
    foreach {kind cell count} $spare_cells {
        set taken [llength [lsearch -all -regexp [dict keys $used] "^${spare_prefix}_\\d+_${kind}_"]]
        set total [llength [dict get $cells_by_kind $kind]]
        puts [format "left  %-5s %3d of %3d, %d used" $kind [expr {$total - $taken}] $total $taken]
    }
    set touched [lsort -unique -integer [lmap name [dict keys $used] { regexp -inline -- {\d+} $name }]]
    puts "left  [dict size $used] spares used in [llength $touched] of [dict size $clusters] clusters ([few $touched])"
}

# dont_touch
set loose {}
foreach inst [concat $spares [concat {*}[dict values $ties]]] {
    if {![$inst isDoNotTouch]} { lappend loose [$inst getName] }
}
dict for {cluster tie} $tie_of {
    set net [[$tie findITerm $tie_pin] getNet]
    if {![$net isDoNotTouch]} { lappend loose [$net getName] }
}
check {![llength $loose]} "every spare, tie cell and tie net is dont_touch ([few $loose])"

# supplies
set unpowered {}
foreach inst [concat $spares [concat {*}[dict values $ties]]] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { lappend unpowered [$inst getName]/[[$term getMTerm] getName] }
    }
}
check {![llength $unpowered]} "every spare and tie cell has its supply pins on the supply nets ([few $unpowered])"

# placed FIRM, in a row, on its sites and orientation, over nothing else
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set occupied {}
set macros {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
set unplaced {}
set off_row {}
set overlaps {}
foreach inst [concat $spares [concat {*}[dict values $ties]]] {
    if {[$inst getPlacementStatus] ne "FIRM"} { lappend unplaced [$inst getName]; continue }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set on_row 0
    if {[dict exists $rows $y0] && $y1 - $y0 == [[$inst getMaster] getHeight]} {
        foreach row [dict get $rows $y0] {
            lassign $row rx0 rx1 step orient
            if {$x0 >= $rx0 && $x1 <= $rx1 && ($x0 - $rx0) % $step == 0 && [$inst getOrient] eq $orient} { set on_row 1 }
        }
    }
    if {!$on_row} { lappend off_row [$inst getName] }
    foreach other [dict get $occupied $y0] {
        lassign $other ox0 ox1 neighbour
        if {$neighbour ne $inst && $ox0 < $x1 && $x0 < $ox1} { lappend overlaps [$inst getName]; break }
    }
    foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        if {$mx0 < $x1 && $x0 < $mx1 && $my0 < $y1 && $y0 < $my1} { lappend overlaps [$inst getName] }
    }
}
check {![llength $unplaced]} "every spare and tie cell is placed FIRM ([few $unplaced])"
check {![llength $off_row]} "every spare and tie cell sits on the sites of a row, in its orientation ([few $off_row])"
check {![llength $overlaps]} "no spare or tie cell overlaps another cell ([few $overlaps])"
set legal [expr {![catch {check_placement} message]}]
check {$legal} "the whole layout passes check_placement"

# spread over the rows, sampled every 0.5 um on each row's centre line. The farthest distance is taken 0.25 um
# and half a row longer, which covers the points between samples.
set sample [expr {round(0.5 * $dbu)}]
set half_row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
set slack [expr {($sample / 2 + $half_row) / double($dbu)}]
set lines {}
dict for {y segments} $rows {
    set xs {}
    foreach segment $segments {
        lassign $segment rx0 rx1
        for {set x $rx0} {$x < $rx1} {incr x $sample} { lappend xs $x }
        lappend xs $rx1
    }
    dict set lines [expr {$y + $half_row}] [lsort -integer $xs]
}
foreach {kind cell count} $spare_cells {
    set sites [lsort -real -index 0 [lmap inst [dict get $cells_by_kind $kind] {
        set box [$inst getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }]]
    set worst Inf
    set worst_at {}
    if {[llength $sites]} {
        set worst 0
        set total [llength $sites]
        dict for {y xs} $lines {
            set ahead {}
            set best Inf
            set j 0
            foreach x $xs {
                while {$j < $total && [lindex $sites $j 0] <= $x} {
                    lassign [lindex $sites $j] sx sy
                    set best [expr {min($best, abs($sy - $y) - $sx)}]
                    incr j
                }
                lappend ahead [expr {$best + $x}]
            }
            set best Inf
            set j [expr {$total - 1}]
            set k [expr {[llength $xs] - 1}]
            foreach x [lreverse $xs] {
                while {$j >= 0 && [lindex $sites $j 0] >= $x} {
                    lassign [lindex $sites $j] sx sy
                    set best [expr {min($best, abs($sy - $y) + $sx)}]
                    incr j -1
                }
                set distance [expr {min([lindex $ahead $k], $best - $x)}]
                if {$distance > $worst} {
                    set worst $distance
                    set worst_at [format "(%.1f, %.1f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
                }
                incr k -1
            }
        }
        set worst [expr {$worst / $dbu + $slack}]
    }
    if {[llength $sites]} {
        set farthest [format "farthest %.1f um, at %s" $worst $worst_at]
    } else {
        set farthest "there is none"
    }
    check {$worst <= $spare_reach} [format "every point of the rows lies within %.1f um of a spare of kind %s (%s)" \
        $spare_reach $kind $farthest]
}

puts "[expr {$failures ? "FAIL" : "PASS"}]: spare check of $stage, $failures failed"
if {$failures} { exit 1 }
