source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$register_file.lef
read_lef $platform/lef/$stack_memory.lef
set stage 5_place
if {[info exists ::env(PICTURE_STAGE)]} { set stage $::env(PICTURE_STAGE) }
read_def $build/$stage.def

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false} -display_option {Misc/Instances/Pins false} [file normalize $build/$design.png]
