lassign $argv netlist target
set models [lrange $argv 2 end]
source [file dirname [info script]]/netlist_graph.tcl
read_model_outputs $models
read_netlist $netlist

# spare flops of an ECO's spare field stand outside the chains until a fix uses them
set flops [llength [lmap name [array names cell] {
    if {![string match SDF* $cell($name)] || [string match spare_* $name]} continue
    set name
}]]
if {!$flops} { puts "FAIL: no scan flops in $netlist"; exit 1 }
if {![info exists width(scan_out)]} { puts "FAIL: no port scan_out in $netlist"; exit 1 }
set chains $width(scan_out)

# each chain backwards from its output, through buffers, inverters and scan flops
set failures 0
set lengths {}
set inversions {}
set seen {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net scan_out\[$chain\]
    set length 0
    set inverted 0
    set start ""
    set fault ""
    while {$fault eq ""} {
        if {[regexp {^scan_in\[(\d+)\]$} $net -> start]} break
        if {![info exists driver($net)]} {
            set fault "$net has no driver"
            break
        }
        lassign $driver($net) instance pin
        set master $cell($instance)
        if {$pin eq "QN"} { set inverted [expr {!$inverted}] }
        if {[string match SDF* $master]} {
            if {[dict exists $seen $instance]} {
                set fault "$instance is met twice (chain [dict get $seen $instance])"
                break
            }
            dict set seen $instance $chain
            incr length
            set input SI
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set input A
        } elseif {[regexp {^(CK)?INV} $master]} {
            set inverted [expr {!$inverted}]
            set input A
        } else {
            set fault "$net is driven by $master $instance"
            break
        }
        set net [dict get $pins($instance) $input]
    }
    if {$fault ne ""} {
        puts "FAIL: chain $chain is broken: $fault"
        incr failures
        set length 0
    } else {
        puts "chain $chain: scan_in\[$start\] to scan_out\[$chain\], $length flops, [expr {$inverted ? "inverting" : "not inverting"}]"
    }

    # a chain from another input keeps its length, so that the bench sees the wrong pattern too
    if {$fault eq "" && $start != $chain} {
        puts "FAIL: chain $chain starts at scan_in\[$start\]"
        incr failures
    }
    lappend lengths $length
    lappend inversions $inverted
}
if {[dict size $seen] != $flops} {
    puts "FAIL: [expr {$flops - [dict size $seen]}] of $flops scan flops are on no chain"
    incr failures
}

# lengths and polarities for the bench; a broken chain has length 0
set file [open $target w]
puts $file "localparam int CHAINS = $chains;"
puts $file "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "localparam bit CHAIN_INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
close $file

puts "[expr {$failures ? "FAIL" : "PASS"}]: $chains chains traced in $netlist, $failures failed"
exit [expr {$failures != 0}]
