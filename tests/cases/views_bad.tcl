# views with the slow and fast libraries swapped and msk_vote dropped from the new slow one, for the views
# check to refuse
lassign $argv good bad
file mkdir $bad
file copy -force $good/vlane_typical.lib $good/vlane.lef $bad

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
