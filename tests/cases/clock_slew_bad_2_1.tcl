# the tree buffer of clk with the most clock pins below it cut to the smallest size, too weak for them
set block [ord::get_db_block]
set weakest ""
set most 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [string match *axi* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set loads [llength [$net getITerms]]
    if {$loads > $most} {
        set most $loads
        set weakest $inst
    }
}
if {$weakest eq ""} { error "clk has no buffer tree" }
# release 2.1 keeps its tree dont_touch through repair
$weakest setDoNotTouch 0
$weakest swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
