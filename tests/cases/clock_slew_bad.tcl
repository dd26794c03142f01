# the root buffer of axi_clk, the first one after the port's delay chain that fans out, cut to the smallest
# size, too weak for the leaf buffers that it drives

set net [[[ord::get_db_block] findBTerm axi_clk] getNet]
while {true} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    set root [lindex $loads 0]
    if {[llength $loads] != 1 || ![string match BUF* [[$root getMaster] getName]]} { error "axi_clk has no buffer tree" }
    set net [[$root findITerm Y] getNet]
    if {[llength [$net getITerms]] > 2} break
}
# release 2.0 keeps its tree dont_touch through repair
$root setDoNotTouch 0
$root swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
