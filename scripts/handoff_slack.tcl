set design vlane
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set mode $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)
set processes {slow SS typical TT fast FF}
if {![dict exists $processes $corner]} { error "SLACK_CORNER must be one of [dict keys $processes]" }
set process [dict get $processes $corner]

# kit libraries of the corner; the macros have only a typical view, which serves every corner, and the RVT
# buffer is the constraints' port driver
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_220122.lib.gz
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# The committed constraints find their reference registers through sign-off's at_mean_arrival, which tells the
# macros apart by their LEF class, so that session also reads the LEFs.
if {[info commands read_lef] ne ""} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    foreach flavour {L SL} { read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
    read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
    read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
}

puts "link: start"
read_verilog $::env(SLACK_NETLIST)
link_design $design
puts "link: end"
read_spef $::env(SLACK_SPEF)

set ::clock_tree_built 1
puts "sdc: start"
set sdc_error ""
if {[catch {read_sdc $::env(SLACK_SDC)} sdc_error]} { puts "sdc: error: $sdc_error" }
puts "sdc: end"

# at_mean_arrival asks for clock arrivals while the constraints are read, after which the timer keeps each net's
# reduced model; a second read of the parasitics brings the loads in again.
if {[info exists ::clock_arrival::chosen]} { read_spef $::env(SLACK_SPEF) }

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# slacks in ps, "none" where nothing is timed
proc slack {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} { return none }
    format %.3f $value
}
set result [open $::env(SLACK_RESULT).new w]
puts $result "worst setup [slack [worst_slack -max]]"
puts $result "worst hold [slack [worst_slack -min]]"
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set pin [get_ports $port]
    if {[get_property $pin direction] ni {input output}} continue
    puts $result "port $port [slack [get_property $pin slack_max]] [slack [get_property $pin slack_min]]"
}
close $result
file rename -force $::env(SLACK_RESULT).new $::env(SLACK_RESULT)
puts "slack: $mode $corner written to $::env(SLACK_RESULT)"
