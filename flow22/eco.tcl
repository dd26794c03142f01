source flow22/settings.tcl
source flow2/corners.tcl
set start $::env(ECO_START)
read_db $start/8_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_dont_use $repair_dont_use
keep_clock_tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source tools/layout_options.tcl

# timing on release 2.1's final parasitics from sign-off's extractor and rules
read_spef -corner slow $start/final.spef
read_spef -corner fast $start/final.spef
proc worst {} {
    list [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]
}
lassign [worst] setup hold_fast hold_slow
puts [format "eco: release 2.1, setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS" $setup $hold_fast $hold_slow]

proc register_pin {name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no register $name in release 2.1's layout" }
    $inst findITerm $pin
}

proc add_cell {name master near} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [$near getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

# registers whose D pins a net reaches through up to three cells
proc registers_reached {net} {
    set reached {}
    set front [list $net]
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach net $front {
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                if {[string match SDF* [[$inst getMaster] getName]]} {
                    if {[$term getMTerm] eq [[$inst getMaster] findMTerm D]} { lappend reached [$inst getName] }
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set front $next
    }
    lsort -unique $reached
}

# Forced-slot mark: the acknowledgement enters the served mark of the oldest beat only while its wait count
# stands at 16. The flops hold the complements, so the pin of the mark's logic that took force_ack's QN
# takes the OR of the QNs of force_ack and wait_count[4] instead.
set acknowledged [[register_pin u_select.force_ack\$_DFF_P_ QN] getNet]
set waited [[register_pin {u_mem.wait_count[4]$_DFF_P_} QN] getNet]
set served [[register_pin u_mem.granted\$_DFF_P_ D] getNet]
set found {}
set front [list $served]
for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $front {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        foreach term [[$driver getInst] getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
            if {[$term getNet] eq $acknowledged} {
                lappend found $term
            } else {
                lappend next [$term getNet]
            }
        }
    }
    set front $next
}
if {[llength $found] != 1} {
    error "force_ack's QN reaches the served mark through [llength $found] pins, not one"
}
set mark_input [lindex $found 0]
set mark_cell [$mark_input getInst]
set mark_output NULL
foreach term [$mark_cell getITerms] {
    if {[$term isOutputSignal]} { set mark_output [$term getNet] }
}
set reached [registers_reached $mark_output]
if {$reached ne [list u_mem.force_req\$_DFF_P_ u_mem.granted\$_DFF_P_]} {
    error "the cell [$mark_cell getName] that takes force_ack reaches $reached, not only the served mark and the request"
}
set gate [add_cell eco_forced_slot_mark OR2x2_ASAP7_75t_L $mark_cell]
set mark [new_net eco_mark_ack_n]
[$gate findITerm A] connect $acknowledged
[$gate findITerm B] connect $waited
[$gate findITerm Y] connect $mark
$mark_input disconnect
$mark_input connect $mark
puts "eco: [$mark_cell getName]/[[$mark_input getMTerm] getName] takes force_ack's QN OR wait_count\[4\]'s QN"

# AXI response valids: each D input is ANDed with axi_rst_n behind its port buffer, the net from which the
# ready registers take it
set port_net [[$block findBTerm axi_rst_n] getNet]
set buffers {}
foreach term [$port_net getITerms] {
    if {[$term isInputSignal]} { lappend buffers [$term getInst] }
}
if {[llength $buffers] != 1 || ![string match BUF* [[[lindex $buffers 0] getMaster] getName]]} {
    error "axi_rst_n drives [llength $buffers] cells, not one port buffer"
}
set sampled [[[lindex $buffers 0] findITerm Y] getNet]

# Behind the port buffer alone the new paths missed hold at FF (-6.4 ps in the first ECO run, against the ECO
# stages' 10 ps), so the ANDs take axi_rst_n through one of the kit's delay cells. Setup on them has over 250 ps.
set delay [add_cell eco_axi_rst_n_delay HB2xp67_ASAP7_75t_L \
    [[register_pin u_axi.s_axi_bvalid\$_DFF_P_ D] getInst]]
set late [new_net eco_axi_rst_n_late]
[$delay findITerm A] connect $sampled
[$delay findITerm Y] connect $late
foreach valid {bvalid rvalid} {
    set flop [[register_pin u_axi.s_axi_$valid\$_DFF_P_ D] getInst]
    set input [$flop findITerm D]
    set old [$input getNet]
    set gate [add_cell eco_s_axi_${valid}_reset AND2x2_ASAP7_75t_L $flop]
    set net [new_net eco_s_axi_${valid}_next]
    [$gate findITerm A] connect $old
    [$gate findITerm B] connect $late
    [$gate findITerm Y] connect $net
    $input disconnect
    $input connect $net
    puts "eco: s_axi_$valid takes its former D input AND axi_rst_n"
}

# the new cells are placed beside their loads; every other cell stays where it is
set added {}
foreach name {eco_forced_slot_mark eco_axi_rst_n_delay eco_s_axi_bvalid_reset eco_s_axi_rvalid_reset} {
    lappend added [$block findInst $name]
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco: %s %s at (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# only the nets of the added cells lose their wires and are routed again
set touched {}
foreach inst $added {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched $net 1 }
    }
}
dict set touched [$mark_input getNet] 1
set listing [open $reports/7_eco_rerouted.txt w]
foreach net [lsort [lmap net [dict keys $touched] { $net getName }]] { puts $listing $net }
close $listing
global_route -start_incremental
dict for {net unused} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set_thread_count $threads
set violations 0
for {set call 0} {$call < 4} {incr call} {
    file delete $reports/7_eco_drc.rpt
    detailed_route -output_drc $reports/7_eco_drc.rpt {*}$route_call_options -or_seed $call -verbose 1
    set violations 0
    set faulty {}
    if {[file exists $reports/7_eco_drc.rpt]} {
        set channel [open $reports/7_eco_drc.rpt]
        set text [read $channel]
        close $channel
        set violations [regexp -all -line {^violation type} $text]
        foreach {match name} [regexp -all -inline {net:(\S+)} $text] { dict set faulty $name 1 }
    }
    puts "eco: detailed route call $call left $violations violations on [dict size $faulty] nets"
    if {!$violations} break
    global_route -start_incremental
    dict for {name unused} $faulty {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
}
# none of them on scan_en's trees, which stay as release 2.1 built them
set scan_en_nets {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $scan_en_nets $net]} continue
    dict set scan_en_nets $net 1
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
}
set scan_en_rerouted 0
dict for {net unused} $touched {
    if {[dict exists $scan_en_nets $net]} { incr scan_en_rerouted }
}
puts "eco: [llength $added] cells added, [dict size $touched] nets routed again, $scan_en_rerouted of them on scan_en"

write_db $build/7_eco.odb
write_def $build/7_eco.def

# a first look with the router's own extraction; the final stage times the layout on sign-off's extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco.spef
read_spef -corner slow $build/7_eco.spef
read_spef -corner fast $build/7_eco.spef
lassign [worst] setup hold_fast hold_slow
puts [format "eco: after, setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS" $setup $hold_fast $hold_slow]
foreach pin [list eco_forced_slot_mark/Y eco_axi_rst_n_delay/Y eco_s_axi_bvalid_reset/Y eco_s_axi_rvalid_reset/Y] {
    puts [format "eco: %s setup %.1f ps at SS, hold %.1f ps at FF" $pin \
        [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
}
report_stage 7_eco [list eco_cells [llength $added] router_violations $violations scan_en_nets_rerouted $scan_en_rerouted]
