# the warp-field clones renamed, so that this group is found in its merged form and the others cloned

foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match {u_issue.hold_warp_copy*} $name]} {
        $inst rename [string map {hold_warp_copy spare_warp} $name]
    }
}
