set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set from $::env(TRACE_FROM)
set to $::env(TRACE_TO)
set out $::env(TRACE_OUT)

foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# the layout from its DEF, as sign-off reads it
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL SRAM} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(TRACE_DEF)

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(TRACE_SPEF)] 1]
read_spef $::env(TRACE_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_operating_conditions -analysis_type on_chip_variation

# reference register of the port budgets
set report [open $out/reference.txt w]
foreach name [array names ::clock_arrival::chosen] {
    lassign [split $name ,] clock pin
    puts $report "reference $clock $pin"
}
puts $report "mean_arrival_ps clk [format %.4f [mean_clock_arrival clk]]"
lassign [::clock_arrival::measure clk] name pins means
puts $report "sinks clk [dict size $pins]"
close $report

set sinks [open $out/sinks.txt w]
dict for {pin corners} $pins {
    dict for {corner time} $corners { puts $sinks "[sta::get_full_name $pin] [format %.4f [expr {$time * 1e12}]]" }
}
close $sinks

# the path
report_checks -path_delay max -from [get_ports $from] -to [get_pins $to] -format full_clock_expanded \
    -fields {input_pin slew cap fanout net} -digits 4 > $out/path.txt
