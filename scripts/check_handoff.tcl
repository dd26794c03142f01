lassign $argv handoff references results
set cases [lrange $argv 3 end]
# largest difference in ps between the committed and the hand-off constraints
set tolerance 0.5
set design vlane
set modes {func shift}
set corners {slow typical fast}

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}
proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# worst slacks and each port's slack of one session, as {worst {setup hold} ports {name {setup hold}}}
proc read_slacks {path} {
    set worst {}
    set ports {}
    foreach line [split [string trim [read_file $path]] \n] {
        if {[regexp {^worst (setup|hold) (-?[\d.]+|none)$} $line -> kind value]} {
            dict set worst $kind $value
        } elseif {[regexp {^port (\S+) (-?[\d.]+|none) (-?[\d.]+|none)$} $line -> port setup hold]} {
            dict set ports $port [list $setup $hold]
        } else {
            error "unread line in $path: $line"
        }
    }
    if {[dict size $worst] != 2 || ![dict size $ports]} { error "no slacks in $path" }
    return [dict create worst $worst ports $ports]
}

# lines of a session's log between two markers that warn or stop
proc complaints {log section} {
    set inside 0
    set ended 0
    set found {}
    foreach line [split [read_file $log] \n] {
        if {$line eq "$section: start"} { set inside 1; continue }
        if {$line eq "$section: end"} { set ended 1; break }
        if {$inside && [regexp {^(Warning|Error|\[WARNING|\[ERROR|sdc: error)} $line]} { lappend found $line }
    }
    if {!$ended} { lappend found "no end of $section in $log" }
    return $found
}

proc ps {value} { expr {$value eq "none" ? "none (not timed)" : "$value ps"} }
proc differ {a b} {
    if {$a eq "none" || $b eq "none"} { return [expr {$a ne $b}] }
    expr {abs($a - $b) > $::tolerance}
}

# the hand-off folder: every file in the manifest and every sum right
set listed {}
if {[catch {read_file $handoff/SHA256SUMS} manifest]} {
    fail "no manifest in $handoff"
} else {
    foreach line [split [string trim $manifest] \n] {
        if {![regexp {^[0-9a-f]{64}  (.+)$} $line -> name]} {
            fail "unread manifest line: $line"
            continue
        }
        dict set listed $name 1
    }
    set present [split [string trim [exec find $handoff -type f -printf {%P\n}]] \n]
    foreach name $present {
        if {$name ne "SHA256SUMS" && ![dict exists $listed $name]} { fail "manifest: $name is not listed" }
    }
    if {[catch {exec sh -c "cd '$handoff' && sha256sum --check --quiet SHA256SUMS" 2>@1} message]} {
        fail "manifest: [lindex [split $message \n] 0]"
    }
}
set views [list $design.gds $design.lef $design.v $design.spef versions.txt]
foreach corner $corners { lappend views ${design}_$corner.lib }
foreach mode $modes {
    lappend views settings/constraints/$mode.sdc
    foreach corner $corners { lappend views ${design}_${mode}_$corner.sdc }
}
foreach name $views {
    if {![dict exists $listed $name]} { fail "hand-off: no $name" }
}
if {![llength [glob -nocomplain $handoff/settings/flow/*.tcl]]} { fail "hand-off: no flow settings" }

# constraints that stand alone, without sign-off's SDC procedures or the flow's variables
foreach mode $modes {
    foreach corner $corners {
        if {[catch {read_file $handoff/${design}_${mode}_$corner.sdc} text]} continue
        if {[regexp {\m(source|at_mean_arrival|mean_clock_arrival|clock_tree_built)\M} $text word]} {
            fail "${design}_${mode}_$corner.sdc: $word"
        }
    }
}

# tool versions, each on a line of its own
if {![catch {read_file $handoff/versions.txt} versions]} {
    foreach tool {openroad sta klayout signoff} {
        if {![regexp -line "^$tool \\S" $versions]} { fail "versions: no version of $tool" }
    }
    if {[regexp -line {^.*(not found|No such file).*$} $versions line]} { fail "versions: $line" }
}

# the netlist without taps, fill and decaps
if {![catch {read_file $handoff/$design.v} netlist]} {
    set physical [regexp -all -line {^\s*(?:TAPCELL|FILL|DECAP)\S*\s+\S+\s*\(} $netlist]
    if {$physical} { fail "netlist: $physical tap, fill or decap cells" }
}

# slacks of each mode and corner
if {![llength $cases]} { fail "no mode and corner to compare" }
set rows {}
foreach case $cases {
    lassign [split $case _] mode corner
    set label "$mode $corner"
    set committed $references/committed_$case
    set own $results/handoff_$case
    if {[catch {read_slacks $committed.txt} reference]} {
        fail "$label: committed constraints: $reference"
        continue
    }
    if {[catch {read_slacks $own.txt} measured]} {
        fail "$label: hand-off constraints: $measured"
        continue
    }
    foreach line [complaints $committed.log sdc] { fail "$label: reading the committed constraints warned: $line" }
    set warned [complaints $own.log sdc]
    foreach line [lrange $warned 0 4] { fail "$label: reading the hand-off constraints warned: $line" }
    if {[llength $warned] > 5} { fail "$label: [expr {[llength $warned] - 5}] more warnings on the hand-off constraints" }
    foreach line [lrange [complaints $own.log link] 0 4] { fail "$label: linking the hand-off netlist warned: $line" }

    foreach kind {setup hold} {
        set was [dict get $reference worst $kind]
        set now [dict get $measured worst $kind]
        if {[differ $was $now]} { fail "$label: worst $kind slack [ps $now] against [ps $was]" }
    }

    # every port's own worst slack, which a dropped or changed port delay moves
    set largest 0.0
    set mismatches 0
    dict for {port slacks} [dict get $reference ports] {
        if {![dict exists $measured ports $port]} {
            fail "$label: no slack of port $port"
            continue
        }
        foreach kind {setup hold} was $slacks now [dict get $measured ports $port] {
            if {[differ $was $now]} {
                if {[incr mismatches] <= 10} { fail "$label: $port $kind slack [ps $now] against [ps $was]" }
            } elseif {$was ne "none"} {
                set largest [expr {max($largest, abs($was - $now))}]
            }
        }
    }
    if {$mismatches > 10} { fail "$label: [expr {$mismatches - 10}] more port slacks differ" }
    foreach port [dict keys [dict get $measured ports]] {
        if {![dict exists $reference ports $port]} { fail "$label: port $port is not in the committed session" }
    }
    lappend rows [list $mode $corner {*}[dict values [dict get $reference worst]] \
        {*}[dict values [dict get $measured worst]] [dict size [dict get $reference ports]] $largest]
}

puts ""
puts [format "%-6s %-8s %14s %14s %14s %14s %6s %10s" mode corner "setup comm." "setup hand-off" "hold comm." \
    "hold hand-off" ports "port diff"]
foreach row $rows {
    lassign $row mode corner setup hold own_setup own_hold ports largest
    puts [format "%-6s %-8s %14s %14s %14s %14s %6d %10.3f" $mode $corner $setup $own_setup $hold $own_hold \
        $ports $largest]
}
puts "worst slacks in ps, committed constraints in openroad and hand-off constraints in sta, on the hand-off netlist\
    and parasitics; port diff is the largest difference of a port's own slack"
puts ""

if {[llength $failures]} {
    puts "FAIL: hand-off in $handoff, [llength $failures] faults"
    exit 1
}
puts "PASS: hand-off in $handoff: [llength $cases] modes and corners within $tolerance ps, manifest of\
    [dict size $listed] files"
