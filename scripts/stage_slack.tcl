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
if {[info exists ::env(REPORT_CASE)]} { source $::env(REPORT_CASE) }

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

# another layout's report goes to a folder of its own
set report_dir $reports
if {[info exists ::env(REPORT_DIR)]} { set report_dir $::env(REPORT_DIR) }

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

# Clone map: each group's clones, and the registers that they were cloned from, for the layout without them
# (runs/cloning/unclone.patch). Bit indices are those of the flattened vectors, so thread[5] to thread[19] are
# the thread indices of cycles 1 to 3, thread[40] to thread[44] that of cycle 8, and op[54] to op[59] the
# operation of cycle 9.
set clone_groups {
    {crossbar select} {^g_pipe\[\d+\]\.u_pipe\.select_[abc]\[} {^g_pipe\[\d+\]\.u_pipe\.thread\[([5-9]|1\d)\]}
    {write decision}  {^u_wb\.write_slot\[} {^u_wb\.(slot\[9\]|op\[5[4-9]\])}
    {write target}    {^u_wb\.write_target\[} {^g_pipe\[\d+\]\.u_pipe\.(thread\[4[0-4]\]|valid\[8\])}
    {warp field}      {^u_issue\.hold_warp_copy\[} {^u_issue\.hold_warp\[}
    {active mask}     {^u_select\.g_warp\[\d+\]\.mask\[} {^u_(csr\.ten|rstack\.top_mask)\[}
}

# the form is the one whose registers exist, and every group must be in the same one
set forms {}
foreach {item cloned merged} $clone_groups {
    set form merged
    dict for {name cell} $registers {
        if {[regexp $cloned $name]} {
            set form cloned
            break
        }
    }
    dict set forms $item $form
    dict set items $item [list from [expr {$form eq "cloned" ? $cloned : $merged}]]
}
set form [lsort -unique [dict values $forms]]
dict set items {broadcast} {from {^u_select\.cl_}}
dict set items {group register} {from {^u_select\.grp_}}

# worst setup path at the slow corner that starts from the cells, or ends at their data inputs; scan_en and the
# scan chain are left out of a stage's slack, since they do not pass through its logic
proc worst_path {side cells {with_lines 0}} {
    if {$side eq "to"} { set cells [get_pins -of_objects $cells -filter "name == D"] }
    set worst {}
    set worst_end {}
    foreach end [find_timing_paths -path_delay max -scene slow -$side $cells -group_path_count 1] {
        set slack [get_property $end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
            set worst_end $end
        }
    }
    # the path ends are dropped at the next search, so their points are read here
    if {$with_lines && [llength $worst]} { lappend worst [path_lines $worst_end] }
    return $worst
}

# loads of a net, scan inputs left out
proc net_loads {net} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set loads [lmap pin $loads { expr {[get_property $pin name] in {SI SE} ? [continue] : $pin} }]
    concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]
}

# buffers and inverters, by cell name
set passing {}
proc passes_signal {cell} {
    global passing
    set master [get_property $cell ref_name]
    if {![dict exists $passing $master]} {
        set library_cell [get_lib_cells -of_objects $cell]
        dict set passing $master [expr {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]}]
    }
    dict get $passing $master
}

# loads of a register's outputs: on the output nets, and the logic reached through buffers and inverters
proc register_loads {cell} {
    set direct 0
    set reached 0
    set nets [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    incr direct [llength [concat {*}[lmap net $nets { net_loads $net }]]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach load [net_loads $net] {
            set load_cell [get_cells -quiet -of_objects $load]
            if {[llength $load_cell] && [passes_signal $load_cell]} {
                lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $load_cell -filter "direction == output"]]
            } else {
                incr reached
            }
        }
    }
    list $direct $reached
}

# a few rows of a path: its start, its three slowest cells and its end, as time, step delay, fan-out and pin
proc path_lines {end} {
    set steps {}
    set previous {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        set cell [get_cells -quiet -of_objects $pin]
        set master [expr {[llength $cell] ? [get_property $cell ref_name] : "port"}]
        set fanout {}
        if {[get_property $pin direction] eq "output"} {
            set fanout [llength [net_loads [get_nets -of_objects $pin]]]
        }
        set delay [expr {$previous eq "" ? {} : $time - $previous}]
        lappend steps [list $time $delay $fanout [string map {\\ {}} [get_full_name $pin]] $master]
        set previous $time
    }
    set cells [lsearch -all -index 2 -not -exact [lrange $steps 1 end-1] {}]
    set slowest [lrange [lsort -real -decreasing -index 1 [lmap index $cells { lindex $steps $index+1 }]] 0 2]
    set lines [list [format "%8s %8s %6s  %s" time delay fanout pin]]
    foreach step $steps {
        if {$step ne [lindex $steps 0] && $step ne [lindex $steps end] && $step ni $slowest} continue
        lassign $step time delay fanout name master
        set delay [expr {$delay eq "" ? "" : [format %.1f $delay]}]
        lappend lines [format "%8.1f %8s %6s  %s (%s)" $time $delay $fanout $name $master]
    }
    lappend lines [format "%d cells, slack %.1f ps" [llength $cells] [get_property $end slack]]
    return $lines
}
proc slack_text {worst} {
    if {![llength $worst]} { return none }
    format %.1f [lindex $worst 0]
}

set failures {}
if {[llength $form] != 1} { lappend failures "clone groups in both forms: [dict get $forms]" }
set rows {}
set clone_map {}
set fanouts {}
set paths {}
set reports_text {}
dict for {item entry} $items {
    lassign $entry side pattern
    set cells {}
    set by_pipe {}
    set buses {}
    dict for {name cell} $registers {
        if {![regexp $pattern $name]} continue
        lappend cells $cell
        dict incr buses [bus_of $name]
        if {[regexp {^g_pipe\[(\d+)\]\.} $name -> pipe]} {
            dict lappend by_pipe $pipe $cell
        } elseif {[regexp {^u_wb\.write_target\[(\d+)\]} $name -> bit]} {
            dict lappend by_pipe [expr {$bit / 32}] $cell
        }
    }
    if {$side eq "from"} {
        dict for {bus count} $buses {
            lappend clone_map [list $item $bus $count]
        }
    }
    if {[dict exists $forms $item] && [llength $cells]} {
        set direct {}
        set reached {}
        foreach cell $cells {
            lassign [register_loads $cell] loads through
            lappend direct $loads
            lappend reached $through
        }
        set figures {}
        foreach counts [list $direct $reached] {
            lappend figures [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts] [tcl::mathop::+ {*}$counts]
        }
        lappend fanouts [list $item [dict get $forms $item] [llength $cells] {*}$figures]
    }
    if {![llength $cells]} {
        lappend failures "$item: no register matches $pattern"
        lappend rows [list $item 0 none {*}[lrepeat [llength $pipes] -] -]
        continue
    }

    set worst [worst_path $side $cells 1]
    if {![llength $worst]} { lappend failures "$item: no constrained path $side its registers" }
    if {[llength $worst]} {
        lappend paths $item [lindex $worst 3]
        set ends [expr {$side eq "to" ? [get_pins -of_objects $cells -filter "name == D"] : $cells}]
        with_output_to_variable text {
            report_checks -path_delay max -scene slow -$side $ends -format full_clock_expanded \
                -fields {fanout cap slew} -digits 1
        }
        append reports_text "$item\n$text\n"
    }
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
file mkdir $report_dir
set table [open $report_dir/stage_slack.txt w]
puts $table [join $header \t]
foreach row $rows {
    puts $table [join $row \t]
}
close $table
set map [open $report_dir/clone_map.txt w]
puts $map [join {group registers count} \t]
foreach row $clone_map {
    puts $map [join $row \t]
}
close $map

# fan-out of each clone group's registers, and the worst path of every item
set fanout_header {group form registers net_min net_max net_total logic_min logic_max logic_total}
set table [open $report_dir/fanout.txt w]
puts $table [join $fanout_header \t]
foreach row $fanouts {
    puts $table [join $row \t]
}
close $table
set table [open $report_dir/paths.txt w]
foreach {item lines} $paths {
    puts $table "$item\n[join $lines \n]\n"
}
close $table
set table [open $report_dir/worst_paths.txt w]
puts -nonewline $table $reports_text
close $table
set table [open $report_dir/source.txt w]
puts $table "layout\t$design_file"
puts $table "form\t[join $form ,]"
close $table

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
puts "\nloads of each clone group's registers, on their nets and in logic through buffers and inverters"
puts [format "%-${width}s  %-7s %9s  %17s  %17s" group form registers "net min/max/total" "logic min/max/total"]
foreach row $fanouts {
    lassign $row group row_form count net_min net_max net_total logic_min logic_max logic_total
    puts [format "%-${width}s  %-7s %9d  %17s  %17s" $group $row_form $count $net_min/$net_max/$net_total \
        $logic_min/$logic_max/$logic_total]
}
puts "\nworst path of each item (ps)"
foreach {item lines} $paths {
    puts "$item\n[join $lines \n]"
}
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
set source [expr {[dict size $parasitics] == 2 ? "SPEF" : "placement estimate"}]
set slack [format %.1f [worst_slack -max -corner slow]]
puts "\n[file tail $design_file]: clocks $clocks, parasitics $source, worst setup slack $slack ps at $slow_corner"

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} { exit 1 }
