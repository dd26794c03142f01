# a spare field with four faults, for the spare check to refuse

proc spare_case_touch {objects flag} { foreach object $objects { $object setDoNotTouch $flag } }

# one spare's output on a real net
set spare [$block findInst ${spare_prefix}_1_nand2_0]
set victim ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "INVx1_ASAP7_75t_L" && ![string match ${spare_prefix}_* [$inst getName]]} {
        set victim [[$inst findITerm Y] getNet]
        if {$victim ne "NULL"} break
    }
}
spare_case_touch [list $spare $victim] 0
[$spare findITerm Y] connect $victim
spare_case_touch [list $spare] 1

# one input off its tie net
set spare [$block findInst ${spare_prefix}_2_aoi21_0]
set tie_net [[$spare findITerm A1] getNet]
spare_case_touch [list $spare $tie_net] 0
[$spare findITerm A1] disconnect
spare_case_touch [list $spare $tie_net] 1

# one spare no longer dont_touch
[$block findInst ${spare_prefix}_3_xor2_0] setDoNotTouch 0

# one cluster gone
set tie_net [$block findNet ${spare_prefix}_4_low]
$tie_net setDoNotTouch 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}_4_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
odb::dbNet_destroy $tie_net
