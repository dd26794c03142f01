set lef_dir $platform/lef
set lib_dir $platform/lib/NLDM

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/$register_file.lef
read_lef $lef_dir/$stack_memory.lef

foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${slow_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${slow_corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${slow_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${slow_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${slow_corner}_nldm_220123.lib
}
# RVT only for the cluster's port drivers that the constraints name
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${slow_corner}_nldm_220122.lib.gz
# the macros have only a typical view, derated in the constraints
read_liberty $lib_dir/$register_file.lib
read_liberty $lib_dir/$stack_memory.lib

set_thread_count $threads
