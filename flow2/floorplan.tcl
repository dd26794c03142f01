source flow2/settings.tcl
source flow2/setup.tcl

read_verilog $build/1_synth.v
link_design $design
read_sdc constraints/func.sdc

# outline
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros by query
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
set banks {}
set stack {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $register_file} {
        if {![regexp $bank_macro_pattern [$inst getName] -> bank index]} {
            error "register file [$inst getName] has no bank and macro index in its name"
        }
        dict set banks $bank $index $inst
    } elseif {$master eq $stack_memory} {
        lappend stack $inst
    }
}
if {[dict size $banks] != 8 || [llength [concat {*}[dict values $banks]]] != 32 || [llength $stack] != 1} {
    error "expected 16 $register_file in 8 banks and one $stack_memory"
}
set macro_master [[ord::get_db] findMaster $register_file]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set stack_master [[ord::get_db] findMaster $stack_memory]
set stack_width [expr {[$stack_master getWidth] / double($dbu)}]
set stack_height [expr {[$stack_master getHeight] / double($dbu)}]

# No M5 track may cross a macro's pin strip: with one there the router reaches the pins by vias from M5,
# whose M4 pads crowd the ends of the macro's supply pins beside them; without, it reaches them along M4
# from the channel. Macros that abut move together by the few nanometres that clear all their strips.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_origin [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_origin}]
proc strip_clearance {master x orient} {
    set pin [lindex [[lindex [[$master findMTerm {rdata_out[0]}] getMPins] 0] getGeometry] 0]
    set low [$pin xMin]
    set high [$pin xMax]
    if {$orient eq "MY"} {
        lassign [list [expr {[$master getWidth] - $high}] [expr {[$master getWidth] - $low}]] low high
    }
    set offset [expr {($x + $low - $::m5_origin) % $::m5_pitch}]
    expr {min($offset, $::m5_pitch - $offset - ($high - $low))}
}
proc clearing_shift {members {lowest {}}} {
    if {$lowest eq ""} { set lowest [expr {-$::m5_pitch / 2}] }
    set best {}
    for {set shift $lowest} {$shift < $lowest + $::m5_pitch} {incr shift} {
        set clearance [tcl::mathfunc::min {*}[lmap member $members {
            lassign $member master x orient
            strip_clearance $master [expr {$x + $shift}] $orient
        }]]
        if {![llength $best] || $clearance > [lindex $best 0]
            || ($clearance == [lindex $best 0] && abs($shift) < abs([lindex $best 1]))} {
            set best [list $clearance $shift]
        }
    }
    return $best
}

# slices: columns 2k (pins east) and 2k+1 (pins west) face each other across one channel
set band_x0 [expr {$core_x0 + $west_strip + $stack_width}]
set slice_width [expr {($core_x1 - $band_x0) / 4.0}]
set channel [expr {$slice_width - 2 * $macro_width}]
if {$channel - 2 * $macro_halo < $min_row_width} {
    error "channel of $channel um leaves rows under $min_row_width um"
}
puts [format "floorplan: die %.3f x %.3f um, slice %.3f um, channel %.3f um" $die_width $die_height $slice_width $channel]

# macros: positions by slice, then each abutting group's shift
set sites {}
dict for {bank column} $banks {
    set slice [expr {$bank / 2}]
    set x [expr {$band_x0 + $slice * $slice_width}]
    set orient MY
    if {$bank % 2} {
        set x [expr {$x + $macro_width + $channel}]
        set orient R0
    }
    set group [expr {$bank == 7 ? "east" : ($bank + 1) / 2}]
    dict for {index inst} $column {
        set y [snap_down [expr {$core_y1 - ($index + 1) * $macro_height}] $macro_pin_pitch]
        dict lappend sites $group [list $inst $macro_master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
            $orient]
    }
}
set stack [lindex $stack 0]
set y [snap_down [expr {$core_y1 - $stack_height}] $macro_pin_pitch]
dict lappend sites 0 [list $stack $stack_master [expr {round(($band_x0 - $stack_width) * $dbu)}] \
    [expr {round($y * $dbu)}] R0]
dict for {group members} $sites {
    # the stack macro keeps clear of the west strip
    lassign [clearing_shift [lmap member $members { list {*}[lrange $member 1 2] [lindex $member 4] }] \
        [expr {$group eq "0" ? 0 : ""}]] clearance shift
    # the east column stays flush with the core
    if {$group eq "east"} {
        set shift 0
        set clearance [tcl::mathfunc::min {*}[lmap member $members {
            strip_clearance {*}[lrange $member 1 2] [lindex $member 4]
        }]]
    }
    puts "floorplan: macro group $group moved by $shift nm, its pins $clearance nm clear of M5 tracks"
    foreach member $members {
        lassign $member inst master x y orient
        set location [list [expr {($x + $shift) / double($dbu)}] [expr {$y / double($dbu)}]]
        place_macro -macro_name [$inst getName] -location $location -orientation $orient -exact
        $inst setPlacementStatus FIRM
    }
}

# M5 keeps off the inner side of each pin strip: a via there would touch the pin with an M4 pad that
# reaches past it toward the ends of the macro's supply pins. Pins are then reached along M4, or by vias
# from tracks outside the macro.
set m5 [[ord::get_db_tech] findLayer M5]
lassign [lmap value $pin_via_keepout { expr {round($value * $dbu)} }] near far
foreach inst [concat {*}[lmap column [dict values $banks] { dict values $column }] [list $stack]] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] - $far}]
        set x1 [expr {[$box xMax] - $near}]
    } else {
        set x0 [expr {[$box xMin] + $near}]
        set x1 [expr {[$box xMin] + $far}]
    }
    odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
}

# rows, taps and ties
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width
insert_tiecells $tie_low
insert_tiecells $tie_high

# pins exactly where releases 1.0 to 1.2 have them, so that the cluster's routing to the lane stays
source flow2/pins.tcl

# routing layers and the M7 tracks kept for the cluster
set_routing_layers -signal $signal_layers -clock $clock_layers
set m7 [[ord::get_db_tech] findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set reserved 0
set track 0
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$track % $m7_reserve_every == $m7_reserve_phase} {
        odb::dbObstruction_create $block $m7 [expr {$x - $half}] 0 [expr {$x + $half}] [[$block getDieArea] yMax]
        incr reserved
    }
    incr track
}
puts "floorplan: $reserved of $track M7 tracks reserved"

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
