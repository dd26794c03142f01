# an unused spare with one input on a signal net, next to a used spare of its cluster

set used {}
set unused {}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}_(\\d+)_\[a-z0-9\]+_\\d+\$" [$inst getName] -> cluster]} continue
    set tie_net [$block findNet ${spare_prefix}_${cluster}_low]
    set loaded 0
    set tied 1
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        set net [$term getNet]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT" && $net ne $tie_net} { set tied 0 }
        if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set loaded 1
            set output $net
        }
    }
    if {$loaded} { dict set used [$inst getName] $output }
    if {$tied && !$loaded} { lappend unused [$inst getName] }
}
if {![dict size $used]} { error "no spare of the layout is in use" }

set name [lindex [lsort [dict keys $used]] 0]
set signal [dict get $used $name]
regexp "^${spare_prefix}_(\\d+)_" $name -> cluster
set candidates [lsort [lsearch -all -inline $unused ${spare_prefix}_${cluster}_*]]
if {![llength $candidates]} { set candidates [lsort $unused] }
set spare [$block findInst [lindex $candidates 0]]
foreach term [$spare getITerms] {
    if {[[$term getMTerm] getIoType] eq "INPUT" && [[$term getMTerm] getSigType] ni {POWER GROUND}} break
}

# dont_touch is cleared for the move and set again as it was
set objects [list $spare $signal [$term getNet]]
set flags [lmap object $objects { $object isDoNotTouch }]
foreach object $objects { $object setDoNotTouch 0 }
$term disconnect
$term connect $signal
foreach object $objects flag $flags { $object setDoNotTouch $flag }
puts "case: [$spare getName]/[[$term getMTerm] getName] moved to [$signal getName]"
