set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# libraries of the reference, ASAP7 first for the units
foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# every register of the text stays, under its own name, so that the proof pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set files [split [string trim [read [set list [open $::env(GATING_FILES)]]]] "\n"]
close $list
read_rtl -top $::env(GATING_TOP) {*}$files

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# the design in generic gates, right after the words are cut into bits
synthesize -period 678 -dump blast=$::env(GATING_OUT) -stop_after blast
