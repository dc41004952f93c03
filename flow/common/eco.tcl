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

# CELLS THAT DRIVE NOTHING
# Repair can move every load of a buffer onto another one and leave the first in place, and a
# clock branch that loses its sinks keeps its buffers. Every cell whose outputs reach no pin or
# port is removed, again and again until none is left, and the nets that it read lose their
# wires, so that the router lays them again.
proc remove_unloaded_cells {stage} {
    set block [ord::get_db_block]
    set removed 0
    while 1 {
        set found {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst isDoNotTouch] || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} {
                continue
            }
            set outputs 0
            set loads 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL"} continue
                incr outputs
                incr loads [llength [$net getBTerms]]
                foreach other [$net getITerms] {
                    if {[$other isInputSignal]} {
                        incr loads
                    }
                }
            }
            if {$outputs > 0 && $loads == 0} {
                lappend found $inst
            }
        }
        if {[llength $found] == 0} {
            break
        }
        foreach inst $found {
            set outputs {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                if {[$iterm isOutputSignal]} {
                    lappend outputs $net
                } elseif {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            puts "$stage: [$inst getName] ([[$inst getMaster] getName]) drives nothing and is removed"
            odb::dbInst_destroy $inst
            foreach net $outputs {
                odb::dbNet_destroy $net
            }
            incr removed
        }
    }
    return $removed
}
