# a used spare with one input back on its cluster's tie net, on a layout that uses spares

set used {}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}_\\d+_\[a-z0-9\]+_\\d+\$" [$inst getName]]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[[$term getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend used [$inst getName]
        }
    }
}
if {![llength $used]} { error "no spare of the layout is in use" }

set spare [$block findInst [lindex [lsort $used] 0]]
regexp "^${spare_prefix}_(\\d+)_" [$spare getName] -> cluster
set tie_net [$block findNet ${spare_prefix}_${cluster}_low]
set moved ""
foreach term [$spare getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ni {SE SI}
            && [$term getNet] ne $tie_net} {
        set moved $term
        break
    }
}
if {$moved eq ""} { error "[$spare getName] has no input off its tie net" }

# dont_touch is cleared for the move and set again as it was
set objects [list $spare $tie_net [$moved getNet]]
set flags [lmap object $objects { $object isDoNotTouch }]
foreach object $objects { $object setDoNotTouch 0 }
$moved disconnect
$moved connect $tie_net
foreach object $objects flag $flags { $object setDoNotTouch $flag }
puts "case: [$spare getName]/[$mterm getName] moved to [$tie_net getName]"
