source flow/settings.tcl
source flow/setup.tcl
read_db $build/10_2_route.odb

# the fill of release 1.1 stays as it is, so the fillers are only named here, for the netlist without them
set fillers {}
foreach flavour $flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
check_placement

# final views
write_db $build/8_final.odb
write_def $build/final.def
write_verilog -remove_cells $fillers $build/final.v
