source flow/settings.tcl
source flow/setup.tcl
source flow/eco_settings.tcl
read_db $::env(ECO_START)/8_final.odb
set block [ord::get_db_block]

# every cell as it stands, to prove afterwards that the fix moved or changed none
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation] \
        [$inst getPlacementStatus]]
}

proc fix_error {line text} { error "fix: line $line: $text" }

# pins move from net to net in metal alone; dont_touch is lifted for the move and set again
proc move_pin {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "fix: [$inst getName] has no pin $pin" }
    set old [$term getNet]
    if {$old eq $net} { return $old }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set touched {}
    foreach item [list $old $net] {
        if {$item ne "NULL"} { lappend touched $item [$item isDoNotTouch]; $item setDoNotTouch 0 }
    }
    if {$old ne "NULL"} { $term disconnect }
    $term connect $net
    foreach {item flag} $touched { $item setDoNotTouch $flag }
    $inst setDoNotTouch $kept
    return $old
}

set channel [open $::env(FIX_FILE)]
set lines [split [read $channel] \n]
close $channel
set changed {}
set used {}
set rewired 0
set number 0
foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        spare {
            if {[llength $words] != 6} { fix_error $number "a spare line has six fields" }
            lassign $words - cluster name cell pin net_name
            if {![regexp "^${spare_prefix}_${cluster}_\[a-z0-9\]+_\\d+\$" $name]} {
                fix_error $number "$name is not a spare of cluster $cluster"
            }
        }
        rewire {
            if {[llength $words] != 6} { fix_error $number "a rewire line has six fields" }
            lassign $words - name cell pin old_name net_name
        }
        default { fix_error $number "unknown kind [lindex $words 0]" }
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fix_error $number "no cell $name" }
    if {[[$inst getMaster] getName] ne $cell} { fix_error $number "$name is a [[$inst getMaster] getName], not a $cell" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match sat_* $net_name] && ![string match id_read_* $net_name]} {
            fix_error $number "no net $net_name, and it is not named as a new one"
        }
        set net [odb::dbNet_create $block $net_name]
    }
    if {[lindex $words 0] eq "rewire"} {
        set term [$inst findITerm $pin]
        if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getName] ne $old_name} {
            fix_error $number "$name/$pin is not on $old_name"
        }
        incr rewired
    } else {
        dict set used $name 1
    }
    set old [move_pin $inst $pin $net]
    if {$old ne "NULL" && $old ne $net} { dict set changed [$old getName] 1 }
    if {$old ne $net} { dict set changed [$net getName] 1 }
}

# the cells after the fix: the same set, each in its place, orientation and master
set moved {}
set count 0
foreach inst [$block getInsts] {
    incr count
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation] [$inst getPlacementStatus]]
    if {![dict exists $start $name] || [dict get $start $name] ne $now} { lappend moved $name }
}
if {[llength $moved] || $count != [dict size $start]} {
    error "fix: cells differ from release 1.1: [lrange $moved 0 9] ($count cells against [dict size $start])"
}
puts "fix: [dict size $used] spares used, $rewired pins of release 1.1 cells moved, [dict size $changed] nets changed,\
    $count cells as they stood"

set channel [open $build/10_1_fix_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
write_db $build/10_1_fix.odb
