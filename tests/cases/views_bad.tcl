# views with the slow and fast libraries swapped, msk_vote dropped from the new slow one and mem_a_valid moved
# from the south edge to the north one, for the views check to refuse
lassign $argv good bad
file mkdir $bad
file copy -force $good/vlane_typical.lib $bad

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

write_file $bad/vlane_fast.lib [read_file $good/vlane_slow.lib]

# the pin group of msk_vote, up to its closing brace
set text [read_file $good/vlane_fast.lib]
set start [string first {pin("msk_vote")} $text]
if {$start < 0} { error "no pin msk_vote in $good/vlane_fast.lib" }
set start [string last \n $text $start]
set depth 0
for {set at [string first "\{" $text $start]} {$at < [string length $text]} {incr at} {
    switch -- [string index $text $at] {
        "\{" { incr depth }
        "\}" { if {[incr depth -1] == 0} break }
    }
}
write_file $bad/vlane_slow.lib [string replace $text $start $at]

# the pin's shape mirrored in y, onto the north edge
set text [read_file $good/vlane.lef]
if {![regexp {SIZE ([\d.]+) BY ([\d.]+) ;} $text -> width height]} { error "no size in $good/vlane.lef" }
set start [string first "\n  PIN mem_a_valid\n" $text]
set end [string first "\n  END mem_a_valid\n" $text $start]
if {$start < 0 || $end < 0} { error "no pin mem_a_valid in $good/vlane.lef" }
set pin [string range $text $start $end]
if {![regexp {RECT +([-\d.]+) +([-\d.]+) +([-\d.]+) +([-\d.]+) ;} $pin rect x0 y0 x1 y1]} {
    error "no shape of mem_a_valid in $good/vlane.lef"
}
set moved [format "RECT  %s %.3f %s %.3f ;" $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]]
set pin [string map [list $rect $moved] $pin]
write_file $bad/vlane.lef [string replace $text $start $end $pin]
