source flow/settings.tcl

set design_file $build/8_final.odb
if {[info exists ::env(HOLD_INPUT)]} { set design_file $::env(HOLD_INPUT) }
if {![file exists $design_file]} {
    puts "FAIL: no layout $design_file"
    exit 1
}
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

# a known bad case changes the loaded layout
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

# hold buffers: those that hold repair names, and every delay cell
set limit 2000
set holds {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]} {
        dict set holds [$inst getName] $inst
    }
}

# what a pin at the end of a chain is
proc end_kind {term} {
    set master [[$term getInst] getMaster]
    set cell [$master getName]
    set pin [[$term getMTerm] getName]
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $cell] && $pin eq "D"} { return "flop D pin" }
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $cell] && $pin eq "SI"} { return "flop SI pin" }
    if {[$master isBlock]} { return "macro input" }
    if {[string match ICG* $cell] && $pin in {ENA SE}} { return "clock gate ENA/SE" }
    return other
}

# kinds of the pins that a buffer's chain ends at, through further hold buffers
proc chain_kinds {name} {
    global holds kinds_of
    if {[dict exists $kinds_of $name]} { return [dict get $kinds_of $name] }
    dict set kinds_of $name {}
    set kinds {}
    foreach term [[dict get $holds $name] getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        set net [$term getNet]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set load_name [[$load getInst] getName]
            if {[dict exists $holds $load_name]} {
                lappend kinds {*}[chain_kinds $load_name]
            } else {
                lappend kinds [end_kind $load]
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} { lappend kinds "output port" }
        }
    }
    set kinds [lsort -unique $kinds]
    dict set kinds_of $name $kinds
    return $kinds
}

set kinds_of {}
set counts {}
set order {"flop D pin" "flop SI pin" "macro input" "clock gate ENA/SE" "output port" other "several kinds" "no load"}
foreach kind $order {
    dict set counts $kind 0
}
foreach name [dict keys $holds] {
    set kinds [chain_kinds $name]
    if {[llength $kinds] == 0} {
        dict incr counts "no load"
    } elseif {[llength $kinds] == 1} {
        dict incr counts [lindex $kinds 0]
    } else {
        dict incr counts "several kinds"
    }
}

puts "\nhold buffers by the pins that their chains end at, through further hold buffers"
dict for {kind number} $counts {
    puts [format "%-20s %6d" $kind $number]
}
set total [dict size $holds]
puts [format "%-20s %6d" all $total]
set verdict [expr {$total <= $limit ? "PASS" : "FAIL"}]
puts "$verdict: $total hold buffers in [file tail $design_file], limit $limit"
if {$verdict eq "FAIL"} { exit 1 }
