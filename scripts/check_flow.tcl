lassign $argv summary pending

# figures of the final stage, and the least or most each may be
set limits {
    setup_wns_slow_ps {min 0}
    hold_worst_fast_ps {min 0}
    hold_worst_slow_ps {min 0}
    router_violations {max 0}
    unrouted_nets {max 0}
    check_setup_lines {max 0}
}
set figures {}
set channel [open $summary]
foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+) (-?[\d.]+)$} $line -> name value]} { dict set figures $name $value }
}
close $channel

set listed {}
if {[file exists $pending]} {
    set channel [open $pending]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+(.+)$} $line -> key reason]} { dict set listed $key $reason }
    }
    close $channel
}

set failed 0
dict for {name limit} $limits {
    lassign $limit kind bound
    if {![dict exists $figures $name]} {
        puts "FAIL: $name missing from $summary"
        incr failed
        continue
    }
    set value [dict get $figures $name]
    set met [expr {$kind eq "min" ? $value >= $bound : $value <= $bound}]
    if {$met} {
        puts "PASS: $name $value"
    } elseif {[dict exists $listed $name]} {
        puts "PENDING: $name $value, listed in $pending: [dict get $listed $name]"
    } else {
        puts "FAIL: $name $value, beyond $bound"
        incr failed
    }
}
exit [expr {$failed > 0}]
