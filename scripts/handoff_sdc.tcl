source scripts/handoff_slack.tcl
if {$sdc_error ne ""} { error "$::env(SLACK_SDC) does not read: $sdc_error" }

# at_mean_arrival picks the register nearest the mean clock arrival at the one corner loaded, as each sign-off
# session does. The pick differs between corners, so each corner has a file of its own.
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    with_output_to_variable text [list report_arrival -digits 3 $::clock_arrival::chosen($key)]
    if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
        error "no arrival of $clock at $label"
    }
    puts [format "reference: %s %s %s, arrival %.3f to %.3f, mean of the registers %.3f ps" $clock $corner $label \
        $early $late [mean_clock_arrival $clock]]
}
if {![array size ::clock_arrival::chosen]} { error "$::env(SLACK_SDC) names no reference register" }

# the timer's own copy of the constraints, with the references as pins, less its banners
set handoff $::env(HANDOFF_SDC)
set written $handoff.written
write_sdc -no_timestamp -digits 4 $written
set channel [open $written]
set lines [split [read $channel] \n]
close $channel
file delete $written

set channel [open $handoff w]
puts $channel "# written by scripts/handoff_sdc.tcl from $::env(SLACK_SDC) at the $corner corner ($process), with the port"
puts $channel "# delays' reference registers resolved on the routed block; signed off with recovery, removal and gating checks"
puts $channel "set_units -time ps -capacitance fF"
puts $channel "set_operating_conditions -analysis_type on_chip_variation"
set commands 0
set delays 0
foreach line $lines {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    incr commands
    if {[regexp {^set_(input|output)_delay .*-reference_pin} $line]} { incr delays }
    puts $channel $line
}
close $channel
puts "handoff: wrote $handoff, $commands commands, $delays port delays against a reference register"
