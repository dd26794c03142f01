# every third logic cell moved to its SLVT twin, about 33% of the cells

set db [ord::get_db]
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} continue
    if {[regexp {^(FILL|TAPCELL|DECAP|TIEHI|TIELO)} $name] || ![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} continue
    if {[incr index] % 3} continue
    set master [$db findMaster $twin]
    if {$master ne "NULL"} { $inst swapMaster $master }
}
