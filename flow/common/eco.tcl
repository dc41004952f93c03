# CELLS BEFORE THE REPAIR
proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# TOUCHED NETS
# The wires of every net on a cell that is new, resized or moved are taken out, so that the
# router lays them again from the new global routes. Fill cells are left out, since the repair
# places them all anew.
proc clear_touched_wires {before} {
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match FILLER_* $name]} {
            continue
        }
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [dict size $touched]
}
