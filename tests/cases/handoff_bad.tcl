# hand-off constraints with the setup delay of iss_valid dropped and a load on a port that the block does not
# have, for the hand-off check to refuse
lassign $argv good bad

set channel [open $good]
set lines [split [read $channel] \n]
close $channel

set dropped [lsearch -all -regexp $lines {^set_input_delay .* -max .*\[get_ports \{iss_valid\}\]$}]
if {[llength $dropped] != 1} { error "[llength $dropped] setup delays of iss_valid in $good, not one" }
set lines [lreplace $lines $dropped $dropped]
lappend lines {set_load -pin_load 4.0000 [get_ports {msk_valid_late}]}

set channel [open $bad w]
puts $channel [join $lines \n]
close $channel
