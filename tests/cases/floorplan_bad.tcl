# a floorplan that breaks four targets, for the floorplan check to refuse

# bank 0 turned R0, so its pins face the stack macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $register_file && [regexp {u_bank\D*0\D} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

# one reserved M7 track opened
odb::dbObstruction_destroy [lindex [$block getObstructions] 0]

# signal routing allowed up to M8
set signal_layers M2-M8

# one scan flop taken out of its chain
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}
