source flow2/settings.tcl
source flow2/corners.tcl
read_db $build/7_eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# fill every row and keep the taps, with fillers of each flavour so that every gap finds one of its neighbours'
# threshold; decaps stay out, since after routing they can break spacing to the wires
set fillers {}
foreach flavour $flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement

# supplies of every cell, the fillers included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# final views
write_db $build/8_final.odb
write_def $build/final.def
write_verilog -remove_cells $fillers $build/final.v
