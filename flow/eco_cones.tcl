source flow/settings.tcl
source flow/setup.tcl
source flow/eco_settings.tcl
read_db $::env(ECO_START)/8_final.odb
source $::env(ECO_CONES)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the start layout as it stands
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
set touched {}

# leaves keep their nets in the start layout; a leaf pin without a net gets one
set leaf_count 0
proc leaf_net {kind name} {
    global block touched leaf_count
    if {$kind eq "port"} {
        set port [$block findBTerm $name]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "eco: no port $name in the start layout" }
        set net [$port getNet]
    } else {
        set split [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} { error "eco: no instance for leaf $name in the start layout" }
        set term [$inst findITerm [string range $name [expr {$split + 1}] end]]
        if {$term eq "NULL"} { error "eco: no pin for leaf $name in the start layout" }
        set net [$term getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block eco_leaf_$leaf_count]
            incr leaf_count
            $term connect $net
        }
    }
    dict set touched [$net getName] 1
    return [tap_net $net]
}

# Each leaf feeds the new cells through a buffer of its own, so that the leaf's paths of the start layout see
# one more load and not the whole cone; without it the write strobes' nets took about 60 loads each.
set tap_buffer BUFx2_ASAP7_75t_L
set taps {}
proc tap_net {leaf} {
    global block db tap_buffer taps touched added
    set name [$leaf getName]
    if {[dict exists $taps $name]} { return [dict get $taps $name] }
    set index [dict size $taps]
    set inst [odb::dbInst_create $block [$db findMaster $tap_buffer] eco_tap_$index]
    set net [odb::dbNet_create $block eco_tap_net_$index]
    [$inst findITerm A] connect $leaf
    [$inst findITerm Y] connect $net
    lappend added $inst
    dict set touched [$net getName] 1
    dict set taps $name $net
    return $net
}

proc cone_net {reference} {
    global new_net
    lassign $reference kind name
    if {$kind eq "new"} { return $new_net($name) }
    leaf_net $kind $name
}

set added {}

# old data inputs of the changed registers come off
set loose {}
foreach entry $eco_registers {
    lassign $entry register pin reference
    set inst [$block findInst $register]
    if {$inst eq "NULL"} { error "eco: no register $register in the start layout" }
    set term [$inst findITerm $pin]
    if {[$term getNet] ne "NULL"} {
        lappend loose [[$term getNet] getName]
        $term disconnect
    }
}

# cone cells and nets of the patched netlist
for {set index 0} {$index < $eco_new_nets} {incr index} {
    set new_net($index) [odb::dbNet_create $block eco_net_$index]
    dict set touched eco_net_$index 1
}
foreach entry $eco_cells {
    lassign $entry index master_name origin pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no cell $master_name" }
    set inst [odb::dbInst_create $block $master eco_cell_$index]
    foreach connection $pins {
        lassign $connection pin kind name
        [$inst findITerm $pin] connect [cone_net [list $kind $name]]
    }
    lappend added $inst
}
foreach entry $eco_registers {
    lassign $entry register pin reference
    [[$block findInst $register] findITerm $pin] connect [cone_net $reference]
}

# gates left without a load go, back to the registers, macros, ports and clock tree
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { incr count }
    }
    return $count
}
set removed {}
while {[llength $loose]} {
    set net [$block findNet [lindex $loose end]]
    set loose [lrange $loose 0 end-1]
    if {$net eq "NULL" || [loads $net] > 0} continue
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} [$master getName]]} continue
        set live 0
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin getNet] eq "NULL"} continue
            if {[$pin isOutputSignal] && [$pin getNet] ne $net && [loads [$pin getNet]] > 0} { set live 1 }
            if {[$pin isInputSignal] && ![[$pin getNet] isSpecial]} { lappend inputs [[$pin getNet] getName] }
        }
        if {$live} continue
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        lappend loose {*}$inputs
        foreach name $inputs { dict set touched $name 1 }
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { dict unset touched $name; continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $eco_registers] registers take new cones, [llength $added] cells added with [dict size $taps] leaf buffers, [llength $removed] removed"

# fill comes out and is placed again at the end; the new cells start at the centre of what they connect to
remove_fillers
proc neighbour_centre {inst} {
    global placed_at
    set x 0.0
    set y 0.0
    set count 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            set name [$neighbour getName]
            if {![info exists placed_at($name)]} continue
            lassign $placed_at($name) px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            incr count
        }
    }
    if {$count == 0} { return {} }
    list [expr {$x / $count}] [expr {$y / $count}]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
        set box [$inst getBBox]
        set placed_at([$inst getName]) [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
}
set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2.0}] [expr {([$die yMin] + [$die yMax]) / 2.0}]]
set place_passes 8
for {set pass 0} {$pass < $place_passes} {incr pass} {
    set estimate {}
    foreach inst $added {
        set position [neighbour_centre $inst]
        if {$position eq {}} { set position $centre }
        dict set estimate [$inst getName] $position
    }
    dict for {name position} $estimate { set placed_at($name) $position }
}
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
foreach inst $added {
    lassign $placed_at([$inst getName]) x y
    set width [[$inst getMaster] getWidth]
    set x [expr {round(($x - $width / 2.0) / $site_dbu) * $site_dbu}]
    set y [expr {round($y / $row_dbu) * $row_dbu}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The new cells are spread by the global placer around the start cells, which stand fixed, and then legalized.
# Legalization alone crowded them into a few rows beside the counters, where the router found no room.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
global_placement -skip_initial_place -routability_driven -density $place_density -pad_left $place_pad \
    -pad_right $place_pad
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# spare cells in the sites that are left
source flow/eco_spares.tcl
set spares [place_spare_field]
foreach inst $spares {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
check_placement

# nothing of the start layout moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
}
if {$moved} { error "eco: $moved cells of the start layout moved" }

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# nets of every new or rewired pin, for the router; removed cells for the record
foreach inst $added {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
set channel [open $build/9_1_cones_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
set channel [open $reports/9_1_cones_removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel
puts "eco: [dict size $touched] nets to route, [llength $spares] spare and tie cells"

write_db $build/9_1_cones.odb
write_def $build/9_1_cones.def
