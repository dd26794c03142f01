source flow/settings.tcl
set views $build/views
if {[info exists ::env(VIEW_DIR)]} { set views $::env(VIEW_DIR) }
set corners {slow typical fast}
# ports on the AXI clock, the AXI scan chain's among them; every other port is on clk
set axi_ports [list s_axi_* axi_rst_n [format {scan_in\[%d\]} $scan_axi_chain] \
    [format {scan_out\[%d\]} $scan_axi_chain]]
set clock_ports {clk axi_clk}
# loads of the specification at which the clock-to-output delays are reported, in fF
set west_load 4.0
set south_load 8.0

read_db $build/8_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

# ports of the routed block, and the inputs that reach no cell, which have no arc
set ports {}
set unread {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set direction [string tolower [$bterm getIoType]]
    dict set ports [$bterm getName] $direction
    set net [$bterm getNet]
    if {$direction eq "input" && ($net eq "NULL" || ![llength [$net getITerms]])} { lappend unread [$bterm getName] }
}
if {[llength $unread]} { puts "inputs that reach no cell: [join [lsort -dictionary $unread] {, }]" }
proc clock_of {port} {
    foreach pattern $::axi_ports {
        if {[string match $pattern $port]} { return axi_clk }
    }
    return clk
}

# Liberty as nested groups {kind argument attributes groups}, attributes as a dict of name and value
proc read_groups {text} {
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {\\\n} $text { } text
    set statement {\A\s*(?:(\})|([A-Za-z_][\w.]*)\s*(?:\(([^)]*)\))?\s*(\{|;|:\s*([^;]*);))}
    set stack [list [list root {} {} {}]]
    set at 0
    while {[regexp -start $at -indices $statement $text whole close name argument opening value]} {
        set at [expr {[lindex $whole 1] + 1}]
        if {[lindex $close 0] >= 0} {
            set group [lindex $stack end]
            set stack [lreplace $stack end end]
            lset stack end 3 [concat [lindex $stack end 3] [list $group]]
            continue
        }
        set key [string range $text {*}$name]
        set argument [string trim [string range $text {*}$argument] { "}]
        switch -- [string index [string range $text {*}$opening] 0] {
            "\{" { lappend stack [list $key $argument {} {}] }
            ";" {
                set attributes [lindex $stack end 2]
                dict lappend attributes $key $argument
                lset stack end 2 $attributes
            }
            default {
                set attributes [lindex $stack end 2]
                dict set attributes $key [string trim [string range $text {*}$value] { "}]
                lset stack end 2 $attributes
            }
        }
    }
    if {[string trim [string range $text $at end]] ne "" || [llength $stack] != 1} {
        error "unread Liberty from character $at on"
    }
    return [lindex $stack 0 3]
}
proc groups {group kind} { lsearch -all -inline -index 0 [lindex $group 3] $kind }
proc attribute {group name {default ""}} {
    set attributes [lindex $group 2]
    expr {[dict exists $attributes $name] ? [dict get $attributes $name] : $default}
}
proc numbers {text} { lmap value [split [string map {\" {} " " {}} $text] ,] { expr {double($value)} } }

# first row of a table (no clock slew), at one load by linear interpolation
proc at_load {table templates load} {
    set template [dict get $templates [lindex $table 1]]
    set loads [numbers [lindex [attribute $template index_2] 0]]
    set row [numbers [lindex [split [lindex [attribute $table values] 0] \"] 0]]
    set i 0
    while {$i < [llength $loads] - 2 && [lindex $loads [expr {$i + 1}]] < $load} { incr i }
    lassign [lrange $loads $i [expr {$i + 1}]] l0 l1
    lassign [lrange $row $i [expr {$i + 1}]] d0 d1
    expr {$d0 + ($d1 - $d0) * ($load - $l0) / ($l1 - $l0)}
}
proc first_value {table} { lindex [numbers [lindex [split [lindex [attribute $table values] 0] \"] 0]] 0 }

# each corner's view
set outputs {}
set figures {}
foreach corner $corners {
    set file $views/${design}_$corner.lib
    if {![file exists $file]} {
        fail "$corner: no $file"
        continue
    }
    if {[catch {read_liberty $file} message]} {
        fail "$corner: $file does not read: $message"
        continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[catch {read_groups $text} top]} {
        fail "$corner: $file does not parse: $top"
        continue
    }
    set library [lindex [groups [list root {} {} $top] library] 0]
    if {[lindex $library 1] ne "${design}_$corner"} {
        fail "$corner: library [lindex $library 1], not ${design}_$corner"
    }
    set templates {}
    foreach template [groups $library lu_table_template] { dict set templates [lindex $template 1] $template }
    set cell [lindex [lsearch -all -inline -index 1 [groups $library cell] $design] 0]
    if {$cell eq ""} {
        fail "$corner: no cell $design in $file"
        continue
    }

    # pins, those of buses included
    set pins {}
    foreach pin [groups $cell pin] { dict set pins [lindex $pin 1] $pin }
    foreach bus [groups $cell bus] {
        foreach pin [groups $bus pin] { dict set pins [lindex $pin 1] $pin }
    }
    set arcs 0
    dict for {port direction} $ports {
        if {![dict exists $pins $port]} {
            fail "$corner: no pin $port"
            continue
        }
        set pin [dict get $pins $port]
        set timings [groups $pin timing]
        incr arcs [llength $timings]
        if {[attribute $pin direction] ne $direction} {
            fail "$corner: $port is [attribute $pin direction], not $direction"
        }
        set clock [clock_of $port]
        set kinds {}
        foreach timing $timings {
            if {[attribute $timing related_pin] eq $clock} { dict set kinds [attribute $timing timing_type] 1 }
        }
        if {$port in $clock_ports} {
            if {[attribute $pin clock] ne "true"} { fail "$corner: $port is not a clock" }
        } elseif {$direction eq "input"} {
            foreach kind {setup_rising hold_rising} {
                if {$port ni $unread && ![dict exists $kinds $kind]} {
                    fail "$corner: $port has no $kind check on $clock"
                }
            }
        } elseif {![dict exists $kinds rising_edge]} {
            fail "$corner: $port has no arc from $clock"
        } else {
            # late clock-to-output: the group without an sdf_cond
            foreach timing $timings {
                if {[attribute $timing timing_type] ne "rising_edge" || [attribute $timing sdf_cond] ne ""} continue
                set load [expr {[string match mem_* $port] ? $south_load : $west_load}]
                set delay [tcl::mathfunc::max {*}[lmap table [concat [groups $timing cell_rise] \
                    [groups $timing cell_fall]] { at_load $table $templates $load }]]
                dict set outputs $port $corner $delay
            }
        }
        if {$port eq "iss_valid"} {
            foreach timing $timings {
                set kind [attribute $timing timing_type]
                if {$kind ni {setup_rising hold_rising}} continue
                dict set figures $corner $kind [tcl::mathfunc::max {*}[lmap table [concat \
                    [groups $timing rise_constraint] [groups $timing fall_constraint]] { first_value $table }]]
            }
        }
    }
    dict for {name pin} $pins {
        if {![dict exists $ports $name]} { fail "$corner: pin $name is no port of the block" }
    }
    dict set figures $corner pins [dict size $pins]
    dict set figures $corner arcs $arcs
    dict set figures $corner bytes [file size $file]
}

# clock-to-output from slow to fast
set order 0
dict for {port delays} $outputs {
    if {[dict size $delays] != [llength $corners]} continue
    lassign [lmap corner $corners { dict get $delays $corner }] slow typical fast
    if {!($slow > $typical && $typical > $fast)} {
        if {[incr order] <= 10} {
            fail [format "clock-to-output of %s not ordered from slow to fast: %.1f, %.1f, %.1f ps" $port \
                $slow $typical $fast]
        }
    }
}
if {$order > 10} { fail "[expr {$order - 10}] more outputs not ordered from slow to fast" }

# abstract
set file $views/$design.lef
set reserved {}
if {![file exists $file]} {
    fail "no $file"
} elseif {[catch {read_lef $file} message]} {
    fail "$file does not read: $message"
} else {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set die [$block getDieArea]
    set size [format "%.3f BY %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    if {![regexp {SIZE +([\d.]+) BY ([\d.]+)} $text -> width height]
            || [format "%.3f BY %.3f" $width $height] ne $size} {
        fail "abstract size is not the die's $size"
    }

    # pins with their shapes, then the obstructions
    set lef_pins {}
    set pin ""
    set in_obstructions 0
    set obstructions {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^LAYER (\S+)} $line -> layer]} continue
        if {[regexp {^PIN (\S+)} $line -> pin]} {
            dict set lef_pins $pin {direction {} use {} shapes {}}
        } elseif {$pin ne "" && [regexp {^DIRECTION (\w+)} $line -> direction]} {
            dict set lef_pins $pin direction [string tolower $direction]
        } elseif {$pin ne "" && [regexp {^USE (\w+)} $line -> use]} {
            dict set lef_pins $pin use $use
        } elseif {[regexp {^RECT +([-\d.]+) +([-\d.]+) +([-\d.]+) +([-\d.]+)} $line -> x0 y0 x1 y1]} {
            set rect [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
            if {$in_obstructions} {
                dict lappend obstructions $layer $rect
            } elseif {$pin ne ""} {
                dict set lef_pins $pin shapes [concat [dict get $lef_pins $pin shapes] [list [list $layer $rect]]]
            }
        } elseif {[regexp {^END (\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {$line eq "OBS"} {
            set in_obstructions 1
        } elseif {$line eq "END"} {
            set in_obstructions 0
        }
    }
    dict for {port direction} $ports {
        if {![dict exists $lef_pins $port]} {
            fail "abstract: no pin $port"
        } elseif {[dict get $lef_pins $port direction] ne $direction} {
            fail "abstract: $port is [dict get $lef_pins $port direction], not $direction"
        }
    }
    foreach {supply use} {VDD POWER VSS GROUND} {
        if {![dict exists $lef_pins $supply] || [dict get $lef_pins $supply use] ne $use} {
            fail "abstract: no $use pin $supply"
        } elseif {[lsort -unique [lmap shape [dict get $lef_pins $supply shapes] { lindex $shape 0 }]] ne "M9"} {
            fail "abstract: $supply is not on M9 alone"
        }
    }

    # signal pins on the west and south edges only, since the neighbouring lanes abut north and east
    set edges {}
    dict for {port direction} $ports {
        if {![dict exists $lef_pins $port]} continue
        foreach shape [dict get $lef_pins $port shapes] {
            lassign [lindex $shape 1] x0 y0 x1 y1
            set touched {}
            if {$x0 <= 0} { lappend touched west }
            if {$y0 <= 0} { lappend touched south }
            if {$x1 >= [$die dx]} { lappend touched east }
            if {$y1 >= [$die dy]} { lappend touched north }
            if {![llength $touched]} { lappend touched inside }
            foreach edge $touched { dict lappend edges $edge $port }
        }
    }
    foreach edge {north east inside} {
        if {![dict exists $edges $edge]} continue
        set named [lsort -unique -dictionary [dict get $edges $edge]]
        set more [expr {[llength $named] > 5 ? " and [expr {[llength $named] - 5}] more" : ""}]
        fail "abstract: pins [expr {$edge eq "inside" ? "off every edge" : "on the $edge edge"}]:\
            [join [lrange $named 0 4] {, }]$more"
    }
    foreach edge {west south} {
        set count [expr {[dict exists $edges $edge] ? [llength [lsort -unique [dict get $edges $edge]]] : 0}]
        puts "abstract: $count pins on the $edge edge"
    }

    # each signal pin clear of the covers on its layer
    proc overlaps {a b} {
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
    }
    set buried 0
    dict for {port direction} $ports {
        if {![dict exists $lef_pins $port]} continue
        foreach shape [dict get $lef_pins $port shapes] {
            lassign $shape layer rect
            if {![dict exists $obstructions $layer]} continue
            foreach cover [dict get $obstructions $layer] {
                if {[overlaps $rect $cover]} {
                    if {[incr buried] <= 5} { puts "abstract: pin $port lies under a cover on $layer" }
                    break
                }
            }
        }
    }
    if {$buried} { fail "abstract: $buried pin shapes lie under a cover" }

    # M7: each kept track open over the full height, every other track covered
    set m7 [$tech findLayer M7]
    set keep [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set reserved [lsort -integer -unique $reserved]
    set covers [lsort -integer -index 0 [expr {[dict exists $obstructions M7] ? [dict get $obstructions M7] : {}}]]
    set lefts [lmap cover $covers { lindex $cover 0 }]
    proc cover_at {x} {
        set at [lsearch -integer -bisect $::lefts $x]
        if {$at < 0} { return {} }
        lindex $::covers $at
    }
    set closed 0
    foreach track $reserved {
        lassign [cover_at [expr {$track + $keep - 1}]] x0 y0 x1 y1
        if {$x0 ne "" && $x1 > $track - $keep} { incr closed }
    }
    set open 0
    foreach x [[$block findTrackGrid $m7] getGridX] {
        if {$x in $reserved} continue
        lassign [cover_at $x] x0 y0 x1 y1
        if {$x0 eq "" || $x1 <= $x || $y0 > [$die yMin] || $y1 < [$die yMax]} { incr open }
    }
    if {![llength $reserved]} { fail "abstract: the database keeps no M7 track for the cluster" }
    if {$closed} { fail "abstract: $closed of [llength $reserved] kept M7 tracks are covered" }
    if {$open} { fail "abstract: $open M7 tracks of the block are left open" }
    puts "abstract: [dict size $lef_pins] pins, [llength $reserved] kept M7 tracks open, [llength $covers] M7 covers,\
        [file size $file] bytes"
}

# figures
puts ""
puts [format "%-8s %6s %6s %9s %14s %14s %12s %12s" corner pins arcs bytes clk>msk_valid clk>iss_ready \
    setup_iss hold_iss]
foreach corner $corners {
    if {![dict exists $figures $corner]} continue
    set row [list $corner]
    foreach key {pins arcs bytes} {
        lappend row [dict get $figures $corner $key]
    }
    foreach port {msk_valid iss_ready} {
        set known [dict exists $outputs $port $corner]
        lappend row [expr {$known ? [format %.1f [dict get $outputs $port $corner]] : "-"}]
    }
    foreach key {setup_rising hold_rising} {
        set known [dict exists $figures $corner $key]
        lappend row [expr {$known ? [format %.1f [dict get $figures $corner $key]] : "-"}]
    }
    puts [format "%-8s %6s %6s %9s %14s %14s %12s %12s" {*}$row]
}
puts "clock-to-output in ps at no clock slew and the specification's load ($west_load fF west, $south_load fF south);\
    setup and hold of iss_valid at no slew"
puts ""

if {[llength $failures]} {
    puts "FAIL: views in $views, [llength $failures] faults"
    exit 1
}
puts "PASS: views in $views: [llength $corners] corners, [dict size $ports] ports, [llength $reserved] M7 tracks open"
