# two links swapped between chains 0 and 1, each a thousand flops before the chain's end, so that both
# chains still run from a scan input to a scan output but each carries the other's head
lassign $argv source target
set models [lrange $argv 2 end]
source [file dirname [info script]]/../../scripts/netlist_graph.tcl
read_model_outputs $models
read_netlist $source

set depth 1000
set links {}
foreach chain {0 1} {
    set net scan_out\[$chain\]
    set flops 0
    while {$flops < $depth} {
        lassign $driver($net) instance
        if {[string match SDF* $cell($instance)]} {
            incr flops
            set net [dict get $pins($instance) SI]
        } else {
            set net [dict get $pins($instance) A]
        }
    }
    lappend links $instance $net
}
lassign $links first first_net second second_net

set file [open $source]
set text [read $file]
close $file
set text [reconnect $text $first SI $second_net]
set text [reconnect $text $second SI $first_net]
set file [open $target w]
puts -nonewline $file $text
close $file
puts "swapped the scan inputs of [string trimleft $first \\] and [string trimleft $second \\]"
