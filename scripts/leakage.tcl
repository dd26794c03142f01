source flow/settings.tcl

# a typical corner beside the flow's slow and fast ones
rename define_corners flow_define_corners
proc define_corners {args} { flow_define_corners {*}$args typical }
source flow/corners.tcl
rename define_corners {}
rename flow_define_corners define_corners
set typical_files {}
foreach library [get_libs *] {
    set file [get_property $library filename]
    if {[string match *_${fast_corner}_* [file tail $file]]} continue
    lappend typical_files [file join [file dirname $file] [string map [list _${slow_corner}_ _TT_] [file tail $file]]]
}
foreach file [lsort -unique $typical_files] {
    read_liberty -corner typical $file
}

set design_file $::env(LEAKAGE_INPUT)
if {![file exists $design_file]} {
    puts "FAIL: no layout $design_file"
    exit 1
}
read_db $design_file
read_sdc constraints/func.sdc

# leakage of the standard cells and the macros from the libraries of each corner; it needs no activity
puts "\nleakage of [file tail $design_file] (mW)"
puts [format "%-8s %12s %8s" corner "standard cells" macros]
foreach {corner name} [list typical "TT, 25 C" slow "$slow_corner, 100 C"] {
    with_output_to_variable text { report_power -corner $corner -digits 6 }
    set found {}
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {[regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+\\S+" $text -> leakage]} { dict set found $group $leakage }
    }
    if {![dict exists $found Total] || ![dict exists $found Macro]} {
        puts "FAIL: no leakage read at $corner"
        puts $text
        exit 1
    }
    set macros [expr {[dict get $found Macro] * 1e3}]
    set cells [expr {([dict get $found Total] - [dict get $found Macro]) * 1e3}]
    puts [format "%-8s %12.3f %8.3f" $name $cells $macros]
}
