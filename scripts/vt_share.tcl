source flow/settings.tcl
set design_file $build/5_place.odb
if {[info exists ::env(VT_INPUT)]} { set design_file $::env(VT_INPUT) }
if {[file extension $design_file] eq ".def"} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/$register_file.lef
    read_lef $platform/lef/$stack_memory.lef
    read_def $design_file
} else {
    read_db $design_file
}
set block [ord::get_db_block]
if {[info exists ::env(VT_CASE)]} { source $::env(VT_CASE) }

# standard cells by flavour, without fill, taps, decaps and ties
set limit 28.0
set counts {}
set other 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILL|TAPCELL|DECAP|TIEHI|TIELO)} $name]} continue
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        incr other
    }
}
set total $other
dict for {flavour count} $counts { incr total $count }
if {$total == 0} {
    puts "FAIL: no standard cells in $design_file"
    exit 1
}
set slvt 0
if {[dict exists $counts SL]} { set slvt [dict get $counts SL] }
set share [expr {100.0 * $slvt / $total}]
foreach flavour {L SL R} {
    if {[dict exists $counts $flavour]} { puts [format "%-3s %7d  %5.1f%%" $flavour [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $total}]] }
}
if {$other} { puts "other $other" }
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s: SLVT on %.1f%% of %d standard cells in %s, limit %.0f%%" $verdict $share $total \
    [file tail $design_file] $limit]
if {$verdict eq "FAIL"} { exit 1 }
