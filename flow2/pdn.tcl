source flow2/settings.tcl
source flow2/setup.tcl
read_db $build/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps stand at a pitch of three M7 tracks, each with its left edge just short of an M7 track that
# the cluster does not keep, so that every strap can take a via stack up to M8 where the M6 straps are out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set core_x0 [[$block getCoreArea] xMin]
foreach x [$m7_grid getGridX] {
    if {$x < $core_x0 + round($m5_start * $dbu)} continue
    if {[lsearch -exact [$m7_grid getGridX] $x] % $m7_reserve_every != $m7_reserve_phase} break
}
set m5_offset [expr {($x - $core_x0 - round($m5_track_inset * $dbu)) / double($dbu)}]
puts "power grid: M5 straps from [format %.3f $m5_offset] um, on the M7 track at [format %.3f [expr {$x / double($dbu)}]] um"

# core grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
# M8 lies on the M6 straps, so that each via stack between them needs only a short M7 pad
add_pdn_stripe -grid core -layer M8 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $m89_cut_pitch $m89_cut_pitch]

# macros: their M4 supply pins meet the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m7_tracks [$block findTrackGrid $m7]
set m7_origin [lindex [$m7_tracks getGridX] 0]
set m7_pitch [expr {[lindex [$m7_tracks getGridX] 1] - $m7_origin}]
set m6_tracks [$block findTrackGrid $m6]
set m6_origin [lindex [$m6_tracks getGridY] 0]
set m6_pitch [expr {[lindex [$m6_tracks getGridY] 1] - $m6_origin}]

# Over the macro band, wires between slices have only M6 to cross the macros, so its M6 straps are taken
# out and each M5 strap there meets the M8 strap above it through a stack of two cuts a layer, whose pads
# take two M6 tracks and one M7 track over a fraction of a micron. A macro draws its current through these
# stacks alone, and with one cut they left 43 mV of drop at the macros.
set band_foot [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $register_file} {
        set band_foot [expr {min($band_foot, [[$inst getBBox] yMin] - round($macro_halo * $dbu))}]
    }
}
# the strip over a macro's pins, widened by the clearance, gets no stack, since its pads would take the M6
# tracks on which the pins' wires leave the macro
set pin_zones {}
set clearance [expr {round($pin_stack_clearance * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set xs {}
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] && ![$term isOutputSignal]} continue
        set box [$term getBBox]
        lappend xs [$box xMin] [$box xMax]
    }
    set box [$inst getBBox]
    lappend pin_zones [list [expr {[tcl::mathfunc::min {*}$xs] - $clearance}] [expr {[tcl::mathfunc::max {*}$xs] + $clearance}] \
        [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
}
proc in_pin_zone {x y} {
    foreach zone $::pin_zones {
        lassign $zone x0 x1 y0 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Over each macro, more M5 straps of the macro's height stand between the core's, each on the same class of
# M7 track and joined to the macro's M4 pins as the core's are, since the macros draw their current through
# the band's stacks alone
set m4 [$tech findLayer M4]
set pitch [expr {round($m5_pitch * $dbu)}]
set strap_width [expr {round($m5_width * $dbu)}]
set edge_margin [expr {round(0.1 * $dbu)}]
set midway_straps 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set rows {}
        set pin_via ""
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                if {$x < [$box xMin] || $x > [$box xMax] || [$shape yMax] < [$box yMin] || [$shape yMin] > [$box yMax]} {
                    continue
                }
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {[$shape isVia]} {
                    set via [$shape getBlockVia]
                    if {$via ne "NULL" && [$via getBottomLayer] eq $m4} {
                        dict set rows $y 1
                        set pin_via $via
                    }
                }
            }
        }
        if {$pin_via eq ""} continue
        set swire [odb::dbSWire_create $net ROUTED]
        # the core's straps of the net, VDD first and VSS beside it
        set core_first [expr {$core_x0 + round($m5_offset * $dbu)}]
        if {$name eq "VSS"} { incr core_first [expr {round(($m5_width + $m5_spacing) * $dbu)}] }
        foreach step $macro_strap_steps {
            set first [expr {$core_first + round($step * $dbu)}]
            set x0 [expr {$first + (([$box xMin] - $first) / $pitch) * $pitch - $pitch}]
            for {} {$x0 < [$box xMax]} {incr x0 $pitch} {
                set centre [expr {$x0 + $strap_width / 2}]
                if {$x0 < [$box xMin] + $edge_margin || $x0 + $strap_width > [$box xMax] - $edge_margin} continue
                if {[in_pin_zone $centre [expr {([$box yMin] + [$box yMax]) / 2}]]} continue
                odb::dbSBox_create $swire $m5 $x0 [$box yMin] [expr {$x0 + $strap_width}] [$box yMax] STRIPE
                foreach y [dict keys $rows] {
                    odb::dbSBox_create $swire $pin_via $centre $y STRIPE
                }
                incr midway_straps
            }
        }
    }
}
puts "power grid: $midway_straps M5 straps over the macros between the core's"

set doomed {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box yMin] < $band_foot} continue
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || [$via getTopLayer] ne $m6} continue
            } elseif {[$box getTechLayer] ne $m6} {
                continue
            }
            lappend doomed $box
        }
    }
}
foreach box $doomed {
    odb::dbSBox_destroy $box
}
# pads long enough for the layer's minimum area, which the database gives in square database units
set m6_pad [expr {int(ceil([$m6 getArea] / double([$m6 getWidth]) / 2.0))}]
set m7_pad [expr {int(ceil([$m7 getArea] / double([$m7 getWidth]) / 2.0))}]
set m5_margin [expr {round(0.012 * $dbu)}]
set m8_margin [expr {round(0.020 * $dbu)}]
# stacks keep clear of an M8 strap's end, where their pads would leave a step too short for the layer
set m8_end [expr {round(0.5 * $dbu)}]
set band_stacks 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set verticals {}
    set horizontals {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[$box getTechLayer] eq $m5} {
                lappend verticals [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
            if {[$box getTechLayer] eq $m8 && [$box yMin] >= $band_foot} {
                lappend horizontals [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
            }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set done {}
    foreach strap $horizontals {
        lassign $strap y0 y1 sx0 sx1
        # cuts on M6 tracks one apart about the strap's middle
        set row [expr {round((($y0 + $y1) / 2.0 - $m6_origin) / $m6_pitch) - 1}]
        set ys [list [expr {$m6_origin + $row * $m6_pitch}] [expr {$m6_origin + ($row + 2) * $m6_pitch}]]
        if {[lindex $ys 0] < $y0 + $m8_margin || [lindex $ys 1] > $y1 - $m8_margin} continue
        set y [lindex $ys 0]
        foreach column $verticals {
            lassign $column x0 x1 cy0 cy1
            if {$y < $cy0 || $y > $cy1 || $x1 < $sx0 + $m8_end || $x0 > $sx1 - $m8_end} continue
            # first M7 track inside the strap that the cluster does not keep
            set x {}
            for {set track [expr {int(ceil(($x0 + $m5_margin - $m7_origin) / double($m7_pitch)))}]} \
                {$m7_origin + $track * $m7_pitch <= $x1 - $m5_margin} {incr track} {
                if {$track % $m7_reserve_every != $m7_reserve_phase} {
                    set x [expr {$m7_origin + $track * $m7_pitch}]
                    break
                }
            }
            if {$x eq "" || [dict exists $done $x,$y] || [in_pin_zone $x $y]} continue
            dict set done $x,$y 1
            set cuts $ys
            foreach cut $cuts {
                foreach via [list $via56 $via67 $via78] {
                    odb::dbSBox_create $swire $via $x $cut STRIPE
                }
                odb::dbSBox_create $swire $m6 [expr {$x - $m6_pad}] [expr {$cut - [$m6 getWidth] / 2}] \
                    [expr {$x + $m6_pad}] [expr {$cut + [$m6 getWidth] / 2}] STRIPE
            }
            odb::dbSBox_create $swire $m7 [expr {$x - [$m7 getWidth] / 2}] [expr {[lindex $cuts 0] - $m7_pad}] \
                [expr {$x + [$m7 getWidth] / 2}] [expr {[lindex $cuts end] + $m7_pad}] STRIPE
            incr band_stacks
        }
    }
}
puts "power grid: [llength $doomed] M6 shapes out of the macro band, $band_stacks stacks from M5 to M8 there"

# M6 to M8 stacks on free M7 tracks, never on a reserved one
set pitch [expr {round($stack_cut_pitch * [$block getDbUnitsPerMicron])}]
set m7_half_width [expr {[$m7 getWidth] / 2}]
set m7_bar_end 0
foreach box [$via67 getBoxes] {
    if {[$box getTechLayer] eq $m7} { set m7_bar_end [$box yMax] }
}
set tracks [[$block findTrackGrid $m7] getGridX]
set columns {}
for {set track [expr {$m7_reserve_phase + 1}]} {$track < [llength $tracks]} {incr track $stack_every_tracks} {
    lappend columns [lindex $tracks $track]
}
set stacks 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set upper {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m8} { lappend upper [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach existing [$net getSWires] {
        if {$existing eq $swire} continue
        foreach box [$existing getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach strap $upper {
                lassign $strap y0 y1 x0 x1
                if {$y < $y0 || $y > $y1} continue
                foreach x $columns {
                    if {$x < [$box xMin] + $pitch || $x > [$box xMax] - $pitch || $x < $x0 || $x > $x1} continue
                    foreach dy [list -$pitch 0 $pitch] {
                        odb::dbSBox_create $swire $via67 $x [expr {$y + $dy}] STRIPE
                        odb::dbSBox_create $swire $via78 $x [expr {$y + $dy}] STRIPE
                    }
                    # one M7 bar over the three cuts, since separate via pads break M7 spacing and area
                    odb::dbSBox_create $swire $m7 [expr {$x - $m7_half_width}] [expr {$y - $pitch - $m7_bar_end}] \
                        [expr {$x + $m7_half_width}] [expr {$y + $pitch + $m7_bar_end}] STRIPE
                    incr stacks
                }
            }
        }
    }
}
puts "power grid: $stacks via stacks from M6 to M8"
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
write_def $build/3_pdn.def
