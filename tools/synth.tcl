set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# libraries at the slow corner: ASAP7 first, since the first sets the units
foreach vt {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# RVT only for the cluster's port drivers that the constraints name
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
source $platform/setRC.tcl

# cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin, DFFASRHQNx1 no scan form with its reset
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* *_ASAP7_75t_R}

# registers stay as written, for the register check at sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set files [split [string trim [read [set list [open $::env(SYNTH_FILES)]]]] "\n"]
close $list
read_rtl -top $::env(SYNTH_TOP) {*}$files

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# the instantiated clock gates stay, even where always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# SLVT is priced up so that it stays under 28% of the cells; derate leaves room for placement
set_layout_estimate -figures {leak_price 0.1 derate 0.05}
synthesize -effort high

# results
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record -flat $out/synth_registers.tsv

# threshold mix
set flavours {L 0 SL 0}
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(L|SL)$} [get_property $cell ref_name] -> flavour]} { dict incr flavours $flavour }
}
set total 0
dict for {flavour count} $flavours { incr total $count }
set report [open $out/synth_vt.txt w]
dict for {flavour count} $flavours { puts $report [format "%s\t%d\t%.1f%%" $flavour $count [expr {100.0 * $count / $total}]] }
close $report
set share [expr {double([dict get $flavours SL]) / $total}]
if {$share > 0.28} { error "SLVT on [format %.1f [expr {100 * $share}]]% of the cells, over 28%" }

write_netlist -flat $::env(SYNTH_NETLIST)
