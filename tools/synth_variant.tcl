# parameter overrides, for a size count
if {[info exists ::env(SYNTH_PARAMETERS)] && $::env(SYNTH_PARAMETERS) ne ""} {
    rename read_rtl read_rtl_flow
    proc read_rtl {args} {
        set overrides {}
        foreach parameter $::env(SYNTH_PARAMETERS) { lappend overrides -parameter $parameter }
        read_rtl_flow {*}$overrides {*}$args
    }
}

# inner stages, which guide the equivalence proof and leave the netlist as it is
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
    rename synthesize synthesize_flow
    proc synthesize {args} { synthesize_flow {*}$args -stages $::env(SYNTH_STAGES) }
}

source tools/synth.tcl
