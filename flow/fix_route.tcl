source flow/settings.tcl
source flow/setup.tcl
read_db $build/10_1_fix.odb
set block [ord::get_db_block]

set channel [open $build/10_1_fix_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel

# Only the fix's nets are routed again, and every net keeps the wires that it still needs: the router trims a
# net's wires to the pins that left it and adds the branches to its new pins, so that the other sinks of a net,
# the clock leaf's among them, keep their delays. The guides of the new branches are limited to M2-M4; the
# detailed router then gets the layers of the routed layout again, since a lower top layer would route every net
# above it anew.
set_routing_layers -signal M2-M4 -clock M2-M4
global_route -start_incremental
set nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "fix: no net $name" }
    lappend nets $net
}
global_route -end_incremental
puts "fix: [llength $nets] nets routed again"

set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads
detailed_route -output_drc $reports/10_2_route_drc.rpt \
    -droute_time_limit 3000 -verbose 1
set violations 0
if {[file exists $reports/10_2_route_drc.rpt]} {
    set channel [open $reports/10_2_route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
set unrouted 0
foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { incr unrouted }
}
set channel [open $reports/10_2_route_summary.txt w]
puts $channel "nets_rerouted [llength $nets]"
puts $channel "router_violations $violations"
puts $channel "unrouted_nets $unrouted"
close $channel
puts "fix: $violations router violations, $unrouted of the nets without a wire"

write_db $build/10_2_route.odb
write_def $build/10_2_route.def
