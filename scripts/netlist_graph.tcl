# output pins of each cell, from the simulation models
proc read_model_outputs {files} {
    global outputs
    foreach path $files {
        set file [open $path]
        set module ""
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*module\s+(\w+)} $line -> module]} {
                set outputs($module) {}
            } elseif {$module ne "" && [regexp {^\s*output\s+(?:(?:wire|reg|logic)\s+)?(?:\[[^\]]*\]\s*)?([^;]*)} $line -> list]} {
                foreach pin [split $list ,] {
                    if {[string trim $pin] ne ""} { lappend outputs($module) [string trim $pin] }
                }
            }
        }
        close $file
    }
}

# width of every port, cell and pins of every instance, and the driver of every net; names are kept as
# written, less the space that ends an escaped name
proc read_netlist {path} {
    global outputs cell pins driver width
    set file [open $path]
    set text [read $file]
    close $file
    foreach statement [split $text ";"] {
        if {[regexp {^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*$} $statement -> high low port]} {
            set width($port) [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
            continue
        }
        if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master name body]} continue
        if {![info exists outputs($master)]} continue
        set cell($name) $master
        set connections {}
        foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)} $body] {
            dict set connections $pin $net
            if {$pin in $outputs($master)} { set driver($net) [list $name $pin] }
        }
        set pins($name) $connections
    }
}

# rewrite one pin of one instance in netlist text
proc reconnect {text instance pin net} {
    set needle [expr {[string index $instance 0] eq "\\" ? " $instance " : " $instance ("}]
    set start -1
    while {[set start [string first $needle $text [expr {$start + 1}]]] >= 0} {
        set end [string first ";" $text $start]
        set statement [string range $text $start $end]
        if {[string first ( $statement] < 0} continue
        set written [expr {[string index $net 0] eq "\\" ? "$net " : $net}]
        if {![regexp -indices "\\.$pin\\(\[^()\]*\\)" $statement place]} { error "no pin $pin on $instance" }
        set statement [string replace $statement {*}$place ".$pin\($written\)"]
        return [string replace $text $start $end $statement]
    }
    error "instance $instance not in the netlist"
}
