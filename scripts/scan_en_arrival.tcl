source flow/settings.tcl
source flow/corners.tcl

# the final layout and sign-off's parasitics beside it
set design_file $::env(ARRIVAL_INPUT)
set spef [file join [file dirname $design_file] final.spef]
foreach file [list $design_file $spef] {
    if {![file exists $file]} {
        puts "FAIL: no $file"
        exit 1
    }
}
read_db $design_file
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef -corner slow $spef
read_spef -corner fast $spef

# late arrival of scan_en at SS at the clock gates' test enables and at the macros' enables, with the worst
# setup slack of each group
proc scan_en_path {pin way} {
    with_output_to_variable text {
        report_checks -from [get_ports scan_en] $way $pin -path_delay max -corner slow -format end -digits 1
    }
    set group ""
    regexp {group (\S+)} $text -> group
    foreach line [split $text \n] {
        if {[regexp {^\S+ \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)} $line -> required arrival slack]} {
            return [list $arrival $slack $group]
        }
    }
    return {}
}
set groups {gates {} macros {}}
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        dict lappend groups gates [get_pins [$inst getName]/SE]
    } elseif {[[$inst getMaster] isBlock]} {
        foreach name {ren_in wen_in} {
            set pin [get_pins -quiet [$inst getName]/$name]
            if {[llength $pin]} { dict lappend groups macros $pin }
        }
    }
}
puts "\nscan_en at SS in func (ps): late arrival from the clock edge and setup slack"
puts [format "%-16s %6s %8s %8s %8s %8s" "pins, clock" count min mean max slack]
dict for {kind pins} $groups {
    foreach pin $pins {
        set path [scan_en_path $pin [expr {$kind eq "gates" ? "-through" : "-to"}]]
        if {![llength $path]} {
            puts "FAIL: no path from scan_en to [get_full_name $pin]"
            exit 1
        }
        lassign $path arrival slack clock
        dict lappend rows "$kind $clock" [list $arrival $slack]
    }
}
dict for {key paths} $rows {
    set arrivals [lmap path $paths { lindex $path 0 }]
    set slacks [lmap path $paths { lindex $path 1 }]
    puts [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f" $key [llength $paths] [tcl::mathfunc::min {*}$arrivals] \
        [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals] \
        [tcl::mathfunc::min {*}$slacks]]
}
