lassign $argv kit target
file mkdir $target

# the kit models only RVT; LVT and SLVT cells share its functions and differ in the name's suffix
set written 0
foreach source [glob -directory $kit asap7sc7p5t_*_RVT_*.v] {
    set file [open $source]
    set text [read $file]
    close $file

    # flops and latches get 20 ps from clock to output, so that data never races a zero-delay clock tree
    if {[string match *_SEQ_* [file tail $source]]} {
        set text [regsub -all -line {^(\s*)buf \((QN?),} $text {\1buf #0.02 (\2,}]
    }

    foreach flavour {L SL} vt {LVT SLVT} {
        set file [open $target/[string map [list _RVT_ _${vt}_] [file tail $source]] w]
        puts -nonewline $file [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavour]
        close $file
        incr written
    }
}
if {$written != 10} { error "expected five RVT model files in $kit, found [expr {$written / 2}]" }
