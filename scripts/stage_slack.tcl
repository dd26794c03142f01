source flow/settings.tcl
source flow/corners.tcl

# database
set design_file $build/8_final.odb
if {[info exists ::env(REPORT_INPUT)]} { set design_file $::env(REPORT_INPUT) }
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

# the clocks stay ideal while a register hangs straight on a clock port
set ::clock_tree_built 1
foreach port {clk axi_clk} {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]]] {
        if {[get_property $pin is_register_clock]} { set ::clock_tree_built 0 }
    }
}

# parasitics: each corner's SPEF beside the database (final.spef for 8_final), else the placement estimate
source $platform/setRC.tcl
set stem [file rootname [file tail $design_file]]
if {$stem eq "8_final"} { set stem final }
set parasitics {}
foreach corner {slow fast} {
    foreach name [list ${stem}_$corner.spef $stem.spef] {
        set spef [file join [file dirname $design_file] $name]
        if {[file exists $spef]} {
            dict set parasitics $corner $spef
            break
        }
    }
}
if {[dict size $parasitics] < 2} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
dict for {corner spef} $parasitics {
    read_spef -corner $corner $spef
}

# the port budgets are taken from the clock arrivals, so the constraints follow the parasitics
read_sdc constraints/func.sdc

# registers by name, without the escapes of the netlist
set registers {}
foreach cell [all_registers -cells] {
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    lappend registers [string map {\\ {}} [get_full_name $cell]] $cell
}
proc bus_of {name} {
    regsub -all {\[\d+\]} [regsub {\$_\w+$} $name {}] {[*]}
}

# pipes present in the netlist
set pipes {}
foreach name [dict keys $registers] {
    if {[regexp {^g_pipe\[(\d+)\]\.u_pipe\.} $name -> pipe] && $pipe ni $pipes} { lappend pipes $pipe }
}
set pipes [lsort -integer $pipes]

# FMA stages: each ends at the registers of its own module
set items {}
foreach stage {1 2 3 4 5 6} {
    dict set items F$stage [list to [format {^g_pipe\[\d+\]\.u_pipe\.u_fma\.u_f%d\.} $stage]]
}

# clone map: the cloned broadcast and write-back registers, and the group register that feeds the broadcast
dict set items {crossbar select} {from {^g_pipe\[\d+\]\.u_pipe\.select_[abc]\[}}
dict set items {write decision} {from {^u_wb\.write_slot\[}}
dict set items {write target} {from {^u_wb\.write_target\[}}
dict set items {warp field} {from {^u_issue\.hold_warp_copy\[}}
dict set items {active mask} {from {^u_select\.g_warp\[\d+\]\.mask\[}}
dict set items {broadcast} {from {^u_select\.cl_}}
dict set items {group register} {from {^u_select\.grp_}}

# worst setup path at the slow corner that starts from the cells, or ends at their data inputs; scan_en and the
# scan chain are left out of a stage's slack, since they do not pass through its logic
proc worst_path {side cells} {
    if {$side eq "to"} { set cells [get_pins -of_objects $cells -filter "name == D"] }
    set worst {}
    foreach end [find_timing_paths -path_delay max -scene slow -$side $cells -group_path_count 1] {
        set slack [get_property $end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}
proc slack_text {worst} {
    if {![llength $worst]} { return none }
    format %.1f [lindex $worst 0]
}

set failures {}
set rows {}
set clone_map {}
dict for {item entry} $items {
    lassign $entry side pattern
    set cells {}
    set by_pipe {}
    set buses {}
    dict for {name cell} $registers {
        if {![regexp $pattern $name]} continue
        lappend cells $cell
        dict incr buses [bus_of $name]
        if {[regexp {^g_pipe\[(\d+)\]\.} $name -> pipe]} { dict lappend by_pipe $pipe $cell }
    }
    if {$side eq "from"} {
        dict for {bus count} $buses {
            lappend clone_map [list $item $bus $count]
        }
    }
    if {![llength $cells]} {
        lappend failures "$item: no register matches $pattern"
        lappend rows [list $item 0 none {*}[lrepeat [llength $pipes] -] -]
        continue
    }

    set worst [worst_path $side $cells]
    if {![llength $worst]} { lappend failures "$item: no constrained path $side its registers" }
    set per_pipe {}
    foreach pipe $pipes {
        if {[dict size $by_pipe] == 0} {
            lappend per_pipe -
        } elseif {![dict exists $by_pipe $pipe]} {
            lappend failures "$item: no register of pipe $pipe matches $pattern"
            lappend per_pipe none
        } else {
            lappend per_pipe [slack_text [worst_path $side [dict get $by_pipe $pipe]]]
        }
    }
    set path -
    if {[llength $worst]} { set path "[lindex $worst 1] -> [lindex $worst 2]" }
    lappend rows [list $item [llength $cells] [slack_text $worst] {*}$per_pipe $path]
}

# slack table and clone map, tab-separated
set header [list item registers worst_ps {*}[lmap pipe $pipes { format pipe%d_ps $pipe }] worst_path]
file mkdir $reports
set table [open $reports/stage_slack.txt w]
puts $table [join $header \t]
foreach row $rows {
    puts $table [join $row \t]
}
close $table
set map [open $reports/clone_map.txt w]
puts $map [join {group registers count} \t]
foreach row $clone_map {
    puts $map [join $row \t]
}
close $map

set width [tcl::mathfunc::max {*}[lmap row $rows { string length [lindex $row 0] }]]
puts "\nsetup slack at $slow_corner (ps) into the data inputs of each FMA stage and out of each clone group"
proc line {width fields} {
    set text [format "%-${width}s  %9s  %8s" {*}[lrange $fields 0 2]]
    foreach value [lrange $fields 3 end] {
        append text [format "  %7s" $value]
    }
    return $text
}
puts [line $width [list item registers worst {*}[lmap pipe $pipes { format pipe%d $pipe }]]]
foreach row $rows {
    puts [line $width [lrange $row 0 end-1]]
}
puts "\nclone map"
foreach row $clone_map {
    puts [format "%-${width}s  %-44s %5d" {*}$row]
}
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
set source [expr {[dict size $parasitics] == 2 ? "SPEF" : "placement estimate"}]
set slack [format %.1f [worst_slack -max -corner slow]]
puts "\n[file tail $design_file]: clocks $clocks, parasitics $source, worst setup slack $slack ps at $slow_corner"

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} { exit 1 }
