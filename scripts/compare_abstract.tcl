if {[llength $argv] != 2} {
    puts "FAIL: two abstracts are needed, the first and the second"
    exit 1
}
lassign $argv first second
# differences named for each kind and side
set shown 5

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# words with their line numbers, comments dropped and every ';' a word of its own
proc words_of {path} {
    set words {}
    set number 0
    foreach line [split [read_file $path] \n] {
        incr number
        set hash [string first # $line]
        if {$hash >= 0} { set line [string range $line 0 [expr {$hash - 1}]] }
        foreach word [regexp -all -inline {\S+} [string map {";" " ; "} $line]] { lappend words $word $number }
    }
    return $words
}

proc next_word {} {
    global words at path line
    if {$at >= [llength $words]} { error "$path: the file ends inside a statement or block" }
    set word [lindex $words $at]
    set line [lindex $words [expr {$at + 1}]]
    incr at 2
    return $word
}
proc more_words {} { expr {$::at < [llength $::words]} }

# the rest of a statement, up to its ';'
proc statement {} {
    set found {}
    while {[set word [next_word]] ne ";"} { lappend found $word }
    return $found
}
proc refuse {text} { error "$::path: line $::line: $text" }

# numbers in one written form, so that 134.730 and 134.73 are the same
proc number {text} {
    if {![regexp {^(-?)(\d*)(?:\.(\d*))?$} $text -> sign whole fraction] || ![regexp {\d} $text]} {
        refuse "not a number: $text"
    }
    set whole [string trimleft $whole 0]
    set fraction [string trimright $fraction 0]
    if {$whole eq ""} { set whole 0 }
    if {$whole eq "0" && $fraction eq ""} { set sign "" }
    expr {$fraction eq "" ? "$sign$whole" : "$sign$whole.$fraction"}
}

# LAYER name with its spacing or design-rule width
proc layer_of {words} {
    if {![llength $words]} { refuse "LAYER without a name" }
    set layer [list [lindex $words 0]]
    set rest [lrange $words 1 end]
    while {[llength $rest]} {
        set rest [lassign $rest word]
        switch -- $word {
            EXCEPTPGNET { lappend layer $word }
            SPACING - DESIGNRULEWIDTH - WIDTH {
                set rest [lassign $rest value]
                lappend layer $word [number $value]
            }
            default { refuse "unread word $word in LAYER [lindex $layer 0]" }
        }
    }
    return $layer
}

# a RECT or POLYGON as {layer kind coordinates}, the rectangle's corners ordered
proc shape_of {kind words layer} {
    if {$layer eq ""} { refuse "$kind before any LAYER" }
    if {[lindex $words 0] eq "MASK"} {
        set mask [list MASK [lindex $words 1]]
        set words [lrange $words 2 end]
    } else {
        set mask {}
    }
    set values [lmap word $words { number $word }]
    if {$kind eq "RECT"} {
        if {[llength $values] != 4} { refuse "RECT with [llength $values] numbers" }
        lassign $values x0 y0 x1 y1
        if {$x0 > $x1} { lassign [list $x1 $x0] x0 x1 }
        if {$y0 > $y1} { lassign [list $y1 $y0] y0 y1 }
        set values [list $x0 $y0 $x1 $y1]
    } elseif {[llength $values] < 6 || [llength $values] % 2} {
        refuse "POLYGON with [llength $values] numbers"
    }
    return [concat $layer $mask $kind $values]
}

# the shapes of a PORT or OBS, up to its END
proc shapes {kind} {
    set found {}
    set layer {}
    while {[set word [next_word]] ne "END"} {
        switch -- $word {
            LAYER { set layer [layer_of [statement]] }
            RECT - POLYGON { lappend found [shape_of $word [statement] $layer] }
            CLASS { lappend found [concat CLASS [statement]] }
            default { refuse "unread statement $word in $kind" }
        }
    }
    return $found
}

proc read_pin {name} {
    set pin [dict create DIRECTION {} USE {} SHAPE {} ports {}]
    while {[set word [next_word]] ne "END"} {
        switch -- $word {
            DIRECTION - USE - SHAPE {
                if {[dict get $pin $word] ne ""} { refuse "a second $word in pin $name" }
                dict set pin $word [statement]
            }
            PORT { dict lappend pin ports [lsort [shapes "a PORT of pin $name"]] }
            default { refuse "unread statement $word in pin $name" }
        }
    }
    if {[next_word] ne $name} { refuse "pin $name ends under another name" }
    return $pin
}

proc read_macro {name} {
    set macro [dict create name $name pins {} obstructions {}]
    while {[set word [next_word]] ne "END"} {
        switch -- $word {
            CLASS - FOREIGN - ORIGIN - SIZE - SITE - SYMMETRY {
                if {[dict exists $macro $word]} { refuse "a second $word in macro $name" }
                set values [statement]
                if {$word in {ORIGIN SIZE}} {
                    set values [lmap value $values { expr {$value eq "BY" ? $value : [number $value]} }]
                }
                dict set macro $word $values
            }
            PIN {
                set pin [next_word]
                if {[dict exists $macro pins $pin]} { refuse "a second pin $pin" }
                dict set macro pins $pin [read_pin $pin]
            }
            OBS { dict set macro obstructions [concat [dict get $macro obstructions] [shapes "OBS"]] }
            default { refuse "unread statement $word in macro $name" }
        }
    }
    if {[next_word] ne $name} { refuse "macro $name ends under another name" }
    foreach needed {CLASS SIZE} {
        if {![dict exists $macro $needed]} { refuse "macro $name has no $needed" }
    }
    return $macro
}

# the library around the one macro of the block
proc read_lef {file} {
    global words at path
    set path $file
    set words [words_of $file]
    set at 0
    set library [dict create header {} macros {}]
    set ended 0
    while {[more_words]} {
        set word [next_word]
        if {$ended} { refuse "$word after END LIBRARY" }
        switch -- $word {
            VERSION - BUSBITCHARS - DIVIDERCHAR - NAMESCASESENSITIVE - MANUFACTURINGGRID {
                dict set library header $word [statement]
            }
            UNITS {
                while {[set word [next_word]] ne "END"} { dict set library header "UNITS $word" [statement] }
                if {[next_word] ne "UNITS"} { refuse "UNITS ends under another name" }
            }
            MACRO {
                set name [next_word]
                dict set library macros $name [read_macro $name]
            }
            END {
                if {[next_word] ne "LIBRARY"} { refuse "END without a block" }
                set ended 1
            }
            default { refuse "unread statement $word" }
        }
    }
    if {!$ended} { error "$file: no END LIBRARY" }
    if {[dict size [dict get $library macros]] != 1} {
        error "$file: [dict size [dict get $library macros]] macros, where the block's abstract has one"
    }
    return $library
}

proc fail {text} { puts "FAIL: $text" }

# two lists of items, each counted, and the items on one side only named
proc compare_items {kind one two} {
    global shown
    foreach side {one two} {
        set count_$side [dict create]
        foreach item [set $side] { dict incr count_$side $item }
    }
    set only_one {}
    set only_two {}
    dict for {item count} $count_one {
        set other [expr {[dict exists $count_two $item] ? [dict get $count_two $item] : 0}]
        for {set copy $other} {$copy < $count} {incr copy} { lappend only_one $item }
    }
    dict for {item count} $count_two {
        set other [expr {[dict exists $count_one $item] ? [dict get $count_one $item] : 0}]
        for {set copy $other} {$copy < $count} {incr copy} { lappend only_two $item }
    }
    puts "$kind: [llength $one] and [llength $two], [llength $only_one] only in the first,\
        [llength $only_two] only in the second"
    foreach side {first second} items [list $only_one $only_two] {
        foreach item [lrange [lsort $items] 0 [expr {$shown - 1}]] { fail "$kind: $item only in the $side" }
        if {[llength $items] > $shown} { fail "$kind: [expr {[llength $items] - $shown}] more only in the $side" }
    }
    expr {[llength $only_one] + [llength $only_two]}
}

foreach side {first second} {
    if {[catch {read_lef [set $side]} result]} {
        fail "cannot read the $side abstract: $result"
        puts "FAIL: the abstracts were not compared"
        exit 1
    }
    set library($side) $result
    set macro($side) [lindex [dict values [dict get $result macros]] 0]
}
puts "abstract: $first against $second"
set differences 0
set first_macro $macro(first)
puts "macro of the first: [dict get $first_macro name], CLASS [dict get $first_macro CLASS],\
    SIZE [dict get $first_macro SIZE],\
    ORIGIN [expr {[dict exists $first_macro ORIGIN] ? [dict get $first_macro ORIGIN] : "none"}],\
    SITE [expr {[dict exists $first_macro SITE] ? [dict get $first_macro SITE] : "none"}]"

# library and macro statements
set header {}
foreach side {first second} {
    set items {}
    dict for {key value} [dict get $library($side) header] { lappend items "$key $value" }
    set macro_of $macro($side)
    lappend items "MACRO [dict get $macro_of name]"
    foreach key {CLASS FOREIGN ORIGIN SIZE SITE SYMMETRY} {
        set value [expr {[dict exists $macro_of $key] ? [dict get $macro_of $key] : "none"}]
        lappend items "$key $value"
    }
    lappend header $items
}
incr differences [compare_items "library and macro" {*}$header]

# pins: names, direction and use, ports, shapes
set names {}
set kinds {}
set ports {}
set shapes {}
foreach side {first second} {
    set pins [dict get $macro($side) pins]
    set side_names [dict keys $pins]
    set side_kinds {}
    set side_ports {}
    set side_shapes {}
    dict for {name pin} $pins {
        set kind $name
        foreach key {DIRECTION USE SHAPE} {
            set value [dict get $pin $key]
            if {$value ne "" || $key ne "SHAPE"} { append kind " $key " [expr {$value eq "" ? "none" : $value}] }
        }
        lappend side_kinds $kind
        lappend side_ports "$name [llength [dict get $pin ports]] PORT"
        set index 0
        foreach port [lsort [dict get $pin ports]] {
            foreach shape $port { lappend side_shapes "$name PORT $index [join $shape]" }
            incr index
        }
    }
    lappend names $side_names
    lappend kinds $side_kinds
    lappend ports $side_ports
    lappend shapes $side_shapes
}
incr differences [compare_items pins {*}$names]
incr differences [compare_items "pin direction and use" {*}$kinds]
incr differences [compare_items "pin ports" {*}$ports]
incr differences [compare_items "pin shapes" {*}$shapes]

# obstructions, compared, or for a new layout of the same block listed by layer
set obstructions {}
foreach side {first second} {
    lappend obstructions [lmap shape [dict get $macro($side) obstructions] { join $shape }]
}
if {[info exists ::env(ABSTRACT_OBSTRUCTIONS)] && $::env(ABSTRACT_OBSTRUCTIONS) eq "list"} {
    foreach side {first second} shapes $obstructions {
        set layers {}
        foreach shape $shapes { dict incr layers [lindex $shape 0] }
        puts "obstructions of the $side: [llength $shapes], by layer: [join [lmap {layer count} $layers { list $layer $count }] {, }]"
    }
} else {
    incr differences [compare_items obstructions {*}$obstructions]
}

if {$differences} {
    puts "FAIL: $differences differences"
    exit 1
}
puts "PASS: the abstracts match"
