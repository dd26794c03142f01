source flow/settings.tcl
set stage 5_place
if {[info exists ::env(NETLIST_STAGE)]} { set stage $::env(NETLIST_STAGE) }
read_db $build/$stage.odb

# taps, fill and decaps carry no logic
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
            lappend physical $name
        }
    }
}
write_verilog -remove_cells $physical $build/$stage.v
