lassign $argv source target
set ports [lrange $argv 2 end]
set file [open $source]
set text [read $file]
close $file

# header list of the top module
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\);} $text -> header]} { error "no module header in $source" }
lassign $header first last
set kept {}
foreach name [split [string range $text $first $last] ,] {
    if {[string trim $name] ni $ports} { lappend kept [string trim $name] }
}
set text [string replace $text $first $last [join $kept ",\n    "]]

# the dropped outputs stay as nets
foreach port $ports {
    set count [regsub -line "^(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port;" $text "\\1wire\\2 $port;" text]
    if {$count != 1} { error "output $port not found in $source" }
}

set file [open $target w]
puts -nonewline $file $text
close $file
