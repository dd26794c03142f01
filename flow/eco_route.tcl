source flow/settings.tcl
source flow/setup.tcl
read_db $build/9_1_cones.odb
set block [ord::get_db_block]

set channel [open $build/9_1_cones_nets.txt]
set names [split [string trim [read $channel]] \n]
close $channel

# Only the nets of new or rewired pins are routed again. Each pin is connected anew inside the incremental
# session, so that the global router takes the net as changed, and the net loses its old wires.
global_route -start_incremental
set nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    lappend nets $net
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set inst_kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $term disconnect
        $term connect $net
        $inst setDoNotTouch $inst_kept
    }
    $net setDoNotTouch $kept
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "eco: [llength $nets] nets routed again"

set_thread_count $threads
detailed_route -output_drc $reports/9_2_route_drc.rpt -droute_time_limit 3000 -verbose 1
set violations 0
if {[file exists $reports/9_2_route_drc.rpt]} {
    set channel [open $reports/9_2_route_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
}
set unrouted 0
foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { incr unrouted }
}
set channel [open $reports/9_2_route_summary.txt w]
puts $channel "nets_rerouted [llength $nets]"
puts $channel "router_violations $violations"
puts $channel "unrouted_nets $unrouted"
close $channel
puts "eco: $violations router violations, $unrouted of the nets without a wire"

write_db $build/9_2_route.odb
write_def $build/9_2_route.def
