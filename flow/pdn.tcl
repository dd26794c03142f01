source flow/settings.tcl
source flow/setup.tcl
read_db $build/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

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

# M6 to M8 stacks on free M7 tracks, never on a reserved one
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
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
