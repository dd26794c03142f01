source flow/settings.tcl

# one corner a session, since with several loaded the fast view takes the slow clock-to-output
set processes {slow SS typical TT fast FF}
if {![info exists ::env(VIEW_CORNER)] || ![dict exists $processes $::env(VIEW_CORNER)]} {
    error "VIEW_CORNER must be one of [dict keys $processes]"
}
set corner $::env(VIEW_CORNER)
set process [dict get $processes $corner]

# libraries of the corner; the macros have only a typical view, which serves every corner
set lib_dir $platform/lib/NLDM
define_corners $corner
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/$register_file.lib
read_liberty $lib_dir/$stack_memory.lib

read_db $build/8_final.odb
set ::clock_tree_built 1

# the kit has one set of extraction rules, so the routed block's one extraction serves every corner
read_spef $build/final.spef

# The views are written without the cluster's port drivers, which the top times itself, so that no driver
# delay on a clock port can enter the arcs of the model.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set views $build/views
file mkdir $views
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib"

# the abstract does not depend on the corner
if {$corner eq "typical"} { source scripts/abstract.tcl }
