source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$register_file.lef
read_lef $platform/lef/$stack_memory.lef
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so they take the platform's via values (kilohms there)
set table [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $table] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $table
if {$cuts == 0} { error "no via resistance in $platform/setRC.tcl" }

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
