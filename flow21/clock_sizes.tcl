# drivers of the clock pins over a slew aim, the pins as the timer names them
proc clock_slew_misses {aim} {
    set_max_transition -clock_path $aim [all_clocks]
    with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)} $line -> pin limit slew slack]
                && $limit == $aim} {
            lappend pins $pin
        }
    }
    return $pins
}

# the next size of a tree buffer or clock gate, in the same threshold flavour, or nothing at the largest
proc next_clock_size {master} {
    set ladders {{BUFx4 BUFx6f BUFx12f BUFx16f BUFx24} {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}}
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(L|SL)$} $master -> cell flavour]} { return "" }
    foreach ladder $ladders {
        set index [lsearch -exact $ladder $cell]
        if {$index >= 0 && $index < [llength $ladder] - 1} {
            return [lindex $ladder $index+1]_ASAP7_75t_$flavour
        }
    }
    return ""
}

# each driver of a clock pin over the aim moves up a size; the caller brings the parasitics up to date
proc size_up_clock_drivers {aim} {
    set drivers {}
    foreach pin [clock_slew_misses $aim] {
        set found [get_pins -quiet $pin]
        if {![llength $found]} continue
        set term [sta::sta_to_db_pin $found]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
        foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal]} { dict set drivers [$other getInst] 1 }
        }
    }
    set changed 0
    foreach inst [dict keys $drivers] {
        set larger [next_clock_size [[$inst getMaster] getName]]
        if {$larger eq ""} continue
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $larger]
        $inst setDoNotTouch $held
        incr changed
    }
    return $changed
}
