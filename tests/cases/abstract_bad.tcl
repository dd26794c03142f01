# the abstract with the shape of mem_a_valid moved one M5 pitch east and the first M4 obstruction dropped,
# for the abstract comparison to refuse
lassign $argv good bad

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
set text [read_file $good]

# the pin's rectangle
set pitch 0.048
set start [string first "\n  PIN mem_a_valid\n" $text]
set end [string first "\n  END mem_a_valid\n" $text $start]
if {$start < 0 || $end < 0} { error "no pin mem_a_valid in $good" }
set pin [string range $text $start $end]
if {![regexp {RECT +([-\d.]+) +([-\d.]+) +([-\d.]+) +([-\d.]+) ;} $pin rect x0 y0 x1 y1]} {
    error "no shape of mem_a_valid in $good"
}
set moved [format "RECT  %.3f %s %.3f %s ;" [expr {$x0 + $pitch}] $y0 [expr {$x1 + $pitch}] $y1]
set text [string replace $text $start $end [string map [list $rect $moved] $pin]]
puts "moved mem_a_valid: $rect to $moved"

# the first rectangle under the obstructions' M4
set obstructions [string first "\n  OBS\n" $text]
set layer [string first "\n    LAYER M4" $text $obstructions]
if {$obstructions < 0 || $layer < 0} { error "no M4 obstruction in $good" }
set start [string first "\n      RECT " $text [expr {$layer + 1}]]
set end [string first "\n" $text [expr {$start + 1}]]
puts "dropped obstruction: [string trim [string range $text $start $end]]"
write_file $bad [string replace $text $start [expr {$end - 1}]]
