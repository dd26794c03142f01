source flow2/settings.tcl
source flow2/setup.tcl
read_db $build/3_pdn.odb
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# every flop to its scan twin; SDFH has only QN, so the chains invert at each stage
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size flavour]} {
        set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} { error "no scan twin for [$inst getName] ($master)" }
        set name [$inst getName]
        set nets {}
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} { dict set nets [[$term getMTerm] getName] [$term getNet] }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} { error "sequential cells without a scan form: [lrange $plain 0 9]" }
puts "scan: $swapped flops swapped"

# scan enable on every scan flop and every clock gate
set scan_en [[$block findBTerm scan_en] getNet]
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match ICG* $master]} continue
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $scan_en} {
        $pin disconnect
        $pin connect $scan_en
    }
    if {[string match ICG* $master]} { incr gates }
}
puts "scan: $gates clock gates take scan_en"

# Units in their floorplan places: pipe k in the band under slice k's macros and up the lower half of its
# channel, the memory unit along the south edge under its bus slots. Logic takes the unit of the registers that
# it feeds, as far as one unit alone claims it; the regions are inclusive, so other cells may share them.
set unit_patterns [list mem {^u_mem\.}]
for {set pipe 0} {$pipe < 4} {incr pipe} {
    lappend unit_patterns pipe$pipe [string map [list N $pipe] {^g_pipe\\?\[N\\?\]\.}]
}
set unit_of {}
set queue {}
foreach inst [$block getInsts] {
    foreach {unit pattern} $unit_patterns {
        if {[regexp $pattern [$inst getName]]} {
            dict set unit_of $inst $unit
            lappend queue $inst
            break
        }
    }
}
set shared {}
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        if {![dict exists $unit_of $inst]} continue
        set unit [dict get $unit_of $inst]
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getNet] getSigType] ne "SIGNAL"} continue
            foreach driver [[$term getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                set master [$source getMaster]
                if {[$master isBlock] || [$master isSequential] || [dict exists $shared $source]} continue
                if {[dict exists $unit_of $source]} {
                    if {[dict get $unit_of $source] ne $unit} {
                        dict set shared $source 1
                        dict unset unit_of $source
                    }
                    continue
                }
                dict set unit_of $source $unit
                lappend next $source
            }
        }
    }
    set queue $next
}
set unit_area {}
dict for {inst unit} $unit_of {
    set master [$inst getMaster]
    dict incr unit_area $unit [expr {[$master getWidth] * [$master getHeight]}]
}
dict for {unit area} $unit_area { dict set unit_area $unit [expr {$area / double($dbu * $dbu)}] }

# the memory band is as tall as the unit needs at the placement density, with room for repair
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set mem_height [expr {ceil([dict get $unit_area mem] * (1 + $region_room) / ($place_density * ($core_x1 - $core_x0)) / $row_height) * $row_height}]
set macro_master [[ord::get_db] findMaster $register_file]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set band_y0 1e9
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $register_file} continue
    regexp $bank_macro_pattern [$inst getName] -> bank index
    set box [$inst getBBox]
    set band_y0 [expr {min($band_y0, [$box yMin] / double($dbu))}]
    dict lappend slices [expr {$bank / 2}] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
set regions [dict create mem [list [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $mem_height}]]]]
dict for {slice edges} $slices {
    set west [tcl::mathfunc::min {*}$edges]
    set east [tcl::mathfunc::max {*}$edges]
    set x0 [expr {$slice == 0 ? $west - $slice_room : $west}]
    set x1 [expr {$slice == 3 ? $core_x1 : $east}]
    set channel_x0 [expr {$west + $macro_width + $macro_halo}]
    set channel_x1 [expr {$east - $macro_width - $macro_halo}]
    dict set regions pipe$slice [list [list $x0 [expr {$core_y0 + $mem_height}] $x1 $band_y0] \
        [list $channel_x0 $band_y0 $channel_x1 [expr {$band_y0 + $macro_height}]]]
}
dict for {unit boxes} $regions {
    if {$unit ni $region_units} continue
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType INCLUSIVE
    set box_area 0.0
    foreach box $boxes {
        lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set box_area [expr {$box_area + ($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
    }
    set group [odb::dbGroup_create $region $unit]
    set members 0
    dict for {inst owner} $unit_of {
        if {$owner ne $unit} continue
        $group addInst $inst
        incr members
    }
    puts [format "floorplan: region %s, %d cells of %.0f um2 in %.0f um2" $unit $members [dict get $unit_area $unit] $box_area]
}
puts "floorplan: [dict size $shared] cells shared by units left free"

# rough placement, for stitching by location
global_placement -density $place_density -pad_left $place_pad -pad_right $place_pad

# flops by clock
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set axi_flops {}
foreach cell [all_registers -clock axi_clk -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend axi_flops $inst }
}
set core_flops {}
foreach cell [all_registers -clock clk -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDF* [[$inst getMaster] getName]] && $inst ni $axi_flops} { lappend core_flops $inst }
}
if {[llength $axi_flops] + [llength $core_flops] != $swapped} {
    error "[expr {$swapped - [llength $axi_flops] - [llength $core_flops]}] scan flops are on neither clock"
}

# order: bands by height, each run east in its lower half and back west in its upper half
proc serpentine {flops} {
    set placed [lmap inst $flops { concat [list $inst] [centre $inst] }]
    set placed [lsort -integer -index 2 $placed]
    set half [expr {[llength $placed] / 2}]
    set east [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
    lmap entry [concat $east $west] { lindex $entry 0 }
}
set chains {}
set core_sorted [lmap entry [lsort -integer -index 1 [lmap inst $core_flops { list $inst [lindex [centre $inst] 1] }]] {
    lindex $entry 0
}]
set core_chains [expr {$scan_chains - 1}]
for {set band 0} {$band < $core_chains} {incr band} {
    set first [expr {$band * [llength $core_sorted] / $core_chains}]
    set last [expr {($band + 1) * [llength $core_sorted] / $core_chains - 1}]
    lappend chains [serpentine [lrange $core_sorted $first $last]]
}
set chains [linsert $chains $scan_axi_chain [serpentine $axi_flops]]

# a chain ends on a flop that is no synchronizer's first stage and drives no port
proc may_end {inst} {
    global scan_sync_pattern
    if {[string match $scan_sync_pattern [$inst getName]]} { return 0 }
    set net [[$inst findITerm QN] getNet]
    expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}
}
set report [open $reports/scan_chains.txt w]
puts $report "chain\tclock\tlength\tfirst\tlast"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    set end [llength $flops]
    while {$end > 0 && ![may_end [lindex $flops $end-1]]} { incr end -1 }
    if {$end == 0} { error "chain $chain has no flop that may end it" }
    set flops [concat [lreplace $flops $end-1 $end-1] [list [lindex $flops $end-1]]]

    # stitch
    set from [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach inst $flops {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $from
        set from [[$inst findITerm QN] getNet]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $from
        }
    }
    set port [$block findBTerm scan_out\[$chain\]]
    set tied [$port getNet]
    $port disconnect
    $port connect $from
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads [lmap term [$tied getITerms] { if {[$term isOutputSignal]} continue; set term }]
        if {![llength $loads]} {
            foreach term [$tied getITerms] { odb::dbInst_destroy [$term getInst] }
            odb::dbNet_destroy $tied
        }
    }
    set clock [expr {$chain == $scan_axi_chain ? "axi_clk" : "clk"}]
    puts $report "$chain\t$clock\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
}
close $report
puts "scan: [llength $chains] chains, [llength $core_flops] flops on clk and [llength $axi_flops] on axi_clk"

# buffer tree on scan_en, built from the leaves up by splitting each level's loads where they stand; it is
# kept from repair, which else threads chains of buffers and inverters through it
proc place_of {pin} {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc split_by_place {loads fanout} {
    if {[llength $loads] <= $fanout} { return [list $loads] }
    set xs [lmap entry $loads { lindex $entry 1 }]
    set ys [lmap entry $loads { lindex $entry 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 $half-1] $fanout] [split_by_place [lrange $sorted $half end] $fanout]
}
set loads [get_pins -of_objects [get_nets scan_en] -filter "direction == input"]
set tree {}
set level 0
while {[llength $loads] > 1} {
    set next {}
    set fanout [expr {$level ? $scan_en_branching : $scan_en_fanout}]
    set cell [expr {$level ? $scan_en_trunk_buffer : $scan_en_buffer}]
    foreach group [split_by_place [lmap pin $loads { concat [list $pin] [place_of $pin] }] $fanout] {
        set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group] / double($dbu)}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / [llength $group] / double($dbu)}]
        set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap entry $group { lindex $entry 0 }] \
            -location [list $x $y] -buffer_name scan_en_tree_${level}_ -net_name scan_en_tree_${level}_]
        lappend tree $buffer [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
        lappend next [get_pins -of_objects $buffer -filter "direction == input"]
    }
    set loads $next
    incr level
}
set_dont_touch $tree
puts "scan: scan_en tree of [expr {[llength $tree] / 2}] buffers in $level levels"

write_db $build/4_scan.odb
write_def $build/4_scan.def
