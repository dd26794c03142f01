source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$register_file.lef
read_lef $platform/lef/$stack_memory.lef
set stage 5_place
if {[info exists ::env(PICTURE_STAGE)]} { set stage $::env(PICTURE_STAGE) }
set layout $build/$stage.def
if {[info exists ::env(PICTURE_DEF)]} { set layout $::env(PICTURE_DEF) }
read_def $layout

# the display controls and highlights need the viewer's window, which runs offscreen here
gui::show {
    # cells, macros and pins only
    foreach control {"Nets/Power" "Nets/Ground" "Shape Types/Routing/Segments" "Shape Types/Routing/Vias"
        "Shape Types/Special Routing/Segments" "Shape Types/Special Routing/Vias" "Blockages/Routing"
        "Blockages/Placement" "Misc/Instances/Names" "Instances/Physical/Fill cell"} {
        gui::set_display_controls $control visible false
    }

    # macros, labelled by bank (north macro 0, south macro 1) and S for the stack
    foreach master [list $register_file $stack_memory] {
        select -type Inst -filter "Master=$master" -highlight 0
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set text S
        regexp $bank_macro_pattern [$inst getName] -> text
        add_label -position [list $x $y] -anchor center -color black -size 22 $text
    }

    save_image -width 1600 [file normalize $build/$design.png]
} false
