# the register behind msk_valid takes its own output as its next state, so that no reset reaches it
lassign $argv source target
set models [lrange $argv 2 end]
source [file dirname [info script]]/../../scripts/netlist_graph.tcl
read_model_outputs $models
read_netlist $source

set net msk_valid
while {![string match SDF* $cell([lindex $driver($net) 0])]} {
    set net [dict get $pins([lindex $driver($net) 0]) A]
}
set register [lindex $driver($net) 0]

set file [open $source]
set text [read $file]
close $file
set text [reconnect $text $register D [dict get $pins($register) QN]]
set file [open $target w]
puts -nonewline $file $text
close $file
puts "[string trimleft $register \\] holds its own state without reset"
