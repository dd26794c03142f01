# a delay cell ahead of the D pin of 2,001 flops, one more hold buffer than release 2.0 may have
set db [ord::get_db]
set delay_cell [$db findMaster HB1xp67_ASAP7_75t_L]
set added 0
foreach inst [$block getInsts] {
    if {$added > 2000} break
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm D]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    set buffer [odb::dbInst_create $block $delay_cell case_delay_$added]
    set out [odb::dbNet_create $block case_delay_net_$added]
    $pin disconnect
    $pin connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    incr added
}
