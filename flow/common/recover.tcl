# CELL CENSUS
# Logic cells are the masters of class CORE, which leaves out blocks, taps, ties and fill.
proc logic_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        dict set masters [$inst getName] [$master getName]
    }
    return $masters
}

proc census {masters} {
    set db [ord::get_db]
    set slvt 0
    set area 0.0
    foreach name [dict values $masters] {
        if {[flavour $name] eq "SL"} {
            incr slvt
        }
        set master [$db findMaster $name]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set count [dict size $masters]
    return [list $count [expr {$count ? 100.0 * $slvt / $count : 0.0}] $area]
}

# FLAVOURS
# A master's name ends in its threshold voltage: L, R or SL. The rank grows with the threshold.
proc flavour {name} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        return $flavour
    }
    return ""
}

proc flavour_rank {name} {
    return [dict get {SL 0 L 1 R 2 {} -1} [flavour $name]]
}

# Two masters share a footprint when their outlines and every pin shape match, so that one can
# take the other's place without new wires.
proc same_footprint {first second} {
    set db [ord::get_db]
    set a [$db findMaster $first]
    set b [$db findMaster $second]
    if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
        return 0
    }
    foreach mterm [$a getMTerms] {
        set other [$b findMTerm [$mterm getName]]
        if {$other eq "NULL"} {
            return 0
        }
        set shapes [lmap mpin [$mterm getMPins] { lmap box [$mpin getGeometry] {
            list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }]
        set other_shapes [lmap mpin [$other getMPins] { lmap box [$mpin getGeometry] {
            list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }]
        if {$shapes ne $other_shapes} {
            return 0
        }
    }
    return [expr {[llength [$a getMTerms]] == [llength [$b getMTerms]]}]
}

# CLOCK TREE
# Buffers, inverters and clock gates from the clock port down to the registers and blocks.
proc clock_tree_cells {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "recover: no net on the port $port"
    }
    set cells {}
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[$master isBlock]} continue
            if {[string match ICG* $name]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
            } elseif {[$master isSequential] || ![regexp {^(BUF|INV|CKINV)} $name]} {
                continue
            }
            dict set cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [dict values $cells]
}

# SLACK
# Setup with the given ports held low, as the level's own repair times it, and hold with them
# free, at every corner.
proc corner_slacks {setup_low} {
    set slacks {}
    foreach corner [dict keys $::corners] {
        foreach port $setup_low {
            set_case_analysis 0 [get_ports $port]
        }
        set setup [worst_slack -max -scene $corner]
        foreach port $setup_low {
            unset_case_analysis [get_ports $port]
        }
        dict set slacks $corner [list $setup [worst_slack -min -scene $corner]]
    }
    return $slacks
}

proc report_slacks {stage label slacks} {
    dict for {corner pair} $slacks {
        puts [format "%s: %s: %s: setup %.1f ps, hold %.1f ps" $stage $label $corner {*}$pair]
    }
}

proc worst_through {pins side} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# A new master changes the load on the nets into the cell and the slew on the nets out of it.
# The timer gives each output the worst slew of all its inputs, so a slower slew into a load
# also slows the paths that leave that load from its other inputs. The outputs of the drivers
# and of the loads are therefore watched with the cell's own.
proc neighbour_outputs {cell} {
    set pins {}
    foreach pin [get_pins -of_objects $cell] {
        set net [$pin net]
        if {$net eq "NULL"} continue
        set direction [get_property $pin direction]
        foreach other [get_pins -quiet -of_objects $net] {
            set other_cell [get_cells -quiet -of_objects $other]
            if {$other_cell eq "" || $other_cell eq $cell} continue
            if {$direction eq "input" && [get_property $other direction] eq "output"} {
                lappend pins $other
            } elseif {$direction eq "output" && [get_property $other direction] eq "input"} {
                lappend pins {*}[get_pins -of_objects $other_cell -filter "direction==output"]
            }
        }
    }
    return [lsort -unique $pins]
}

# DOWNSIZING BY SLACK
# Each logic cell whose paths keep the setup margin tries the masters of its function that are
# no larger and of no lower threshold, smallest first and the highest threshold first among
# equals. It keeps the first one that holds the worst setup slack through the cell and its
# neighbours above the margin (or no worse than before where it was under it), hold likewise
# above its margin, and adds no slew or load violation. Cells with the most slack go first.
proc downsize_by_slack {setup_margin hold_margin protected} {
    sta::make_equiv_cells [get_libs *]
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]

    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]} continue
        if {[$inst isDoNotTouch] || [dict exists $protected [$inst getName]] || [flavour_rank [$master getName]] < 0} continue
        set cell [sta::db_to_sta_inst $inst]
        set outputs [get_pins -of_objects $cell -filter "direction==output"]
        if {![llength $outputs]} continue
        set slack [worst_through $outputs max]
        if {$slack >= $setup_margin} {
            lappend candidates [list $slack $cell $outputs]
        }
    }

    set tries 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate -> cell outputs
        set current [$cell liberty_cell]
        set name [get_name $current]
        set area [get_property $current area]
        set rank [flavour_rank $name]
        set options {}
        foreach other [sta::find_equiv_cells $current] {
            set other_name [get_name $other]
            set other_area [get_property $other area]
            set other_rank [flavour_rank $other_name]
            if {$other_name eq $name || [get_property $other dont_use] || $other_rank < $rank || $other_area > $area} continue
            if {$other_rank == $rank && $other_area == $area} continue
            lappend options [list $other_area [expr {-$other_rank}] $other]
        }
        if {![llength $options]} continue

        set watched [concat $outputs [neighbour_outputs $cell]]
        set setup_before [worst_through $watched max]
        set hold_before [worst_through $watched min]
        foreach option [lsort -real -index 0 [lsort -integer -index 1 $options]] {
            incr tries
            replace_cell $cell [lindex $option 2]
            set setup [worst_through $watched max]
            set hold [worst_through $watched min]
            if {($setup >= $setup_margin || $setup >= $setup_before) && ($hold >= $hold_margin || $hold >= $hold_before) &&
                [sta::max_slew_violation_count] <= $slews && [sta::max_capacitance_violation_count] <= $loads} {
                break
            }
            replace_cell $cell $current
        }
    }
    return [list [llength $candidates] $tries]
}

# POWER RECOVERY
# After the last repair, cells with setup slack beyond the margin are made smaller or moved to a
# higher threshold voltage. Hold is checked afterwards and repaired where it fell under its
# margin. Four kinds of cell keep their masters:
# - the clock tree, since a resized tree cell moves the skew that hold was repaired against,
# - the spares, which are counted by master,
# - the hold buffers, because a smaller buffer is faster at their light loads,
# - the cells on a port's net, because sign-off times the port paths from another reference
#   register than the flow, and read 3.0 ps of hold at the top's inputs where the flow read 7.5.
# A cell that only changes flavour keeps its footprint and its wires, but the incremental global
# route would clear the wires of its nets all the same. Such a cell therefore goes back to its
# former master here and takes the new one in apply_flavour_swaps, once the route is done. The
# result holds the masters before the recovery and these swaps.
proc recover_power {stage setup_margin hold_margin {setup_low {}}} {
    set before [logic_masters]
    report_slacks $stage "before recovery" [corner_slacks $setup_low]

    set protected {}
    foreach inst [clock_tree_cells clk] {
        dict set protected [$inst getName] 1
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name] || [regexp {^hold[0-9]+$} $name]} {
            dict set protected $name 1
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]]} {
                dict set protected $name 1
            }
        }
    }

    foreach port $setup_low {
        set_case_analysis 0 [get_ports $port]
    }
    set started [clock seconds]
    lassign [downsize_by_slack $setup_margin $hold_margin $protected] candidates tries
    foreach port $setup_low {
        unset_case_analysis [get_ports $port]
    }
    puts "$stage: recovery: [dict size $protected] cells kept, $candidates cells with setup slack over\
        $setup_margin ps, $tries masters tried in [expr {[clock seconds] - $started}] s"

    # HOLD AFTER THE RECOVERY
    # Repaired to the setup margin too, since at the default of 0 a hold cell took 19 ps of a
    # path that the recovery had left at its margin.
    set hold [tcl::mathfunc::min {*}[lmap pair [dict values [corner_slacks $setup_low]] { lindex $pair 1 }]]
    if {$hold < $hold_margin} {
        puts [format "%s: recovery: hold %.1f ps, under the margin of %s ps, is repaired" $stage $hold $hold_margin]
        repair_hold $hold_margin -setup_margin $setup_margin
    }
    report_slacks $stage "after recovery, before the route" [corner_slacks $setup_low]

    # FLAVOUR SWAPS HELD BACK
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swaps {}
    dict for {name now} [logic_masters] {
        if {![dict exists $before $name]} continue
        set master [dict get $before $name]
        if {$now ne $master && [flavour $now] ne [flavour $master] && [same_footprint $master $now]} {
            lappend swaps $name $master $now
            [$block findInst $name] swapMaster [$db findMaster $master]
        }
    }
    return [dict create before $before swaps $swaps]
}

# FLAVOUR SWAPS
# Once the wires are laid, each held-back cell takes its new master. The fill keeps its flavour,
# since the kit's deck only bars threshold layers that overlap, and abutting ones do not.
proc apply_flavour_swaps {stage recovery} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set applied 0
    foreach {name master now} [dict get $recovery swaps] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {[[$inst getMaster] getName] ne $master} {
            error "$stage: $name is [[$inst getMaster] getName], not $master as the recovery left it"
        }
        $inst swapMaster [$db findMaster $now]
        incr applied
    }
    puts "$stage: recovery: $applied cells took their new flavour on the routed layout"
}

# SETTLING ON THE ROUTED LAYOUT
# The wires that the router lays anew for resized cells can cost more than the timer's view of
# the old ones gave (up to 7.6 ps in the slice). On the extracted layout, every recovered cell on
# a path under the setup margin goes back to its former flavour at its present size, which keeps
# its footprint and wires, in rounds until no such path has a cell left to give back. The
# changes that stand are reported and written to recover.tsv, from which the power estimate
# takes the layout back to its former masters.
proc settle_recovery {stage recovery setup_margin setup_low rules} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set before [dict get $recovery before]
    extract_parasitics -for_timing -ext_model_file $rules

    set given_back 0
    set rounds 0
    while {$rounds < 10} {
        incr rounds
        foreach port $setup_low {
            set_case_analysis 0 [get_ports $port]
        }
        set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin]
        set cells {}
        foreach end $ends {
            foreach pin [[$end path] pins] {
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {$inst ne "NULL"} {
                    dict set cells [$inst getName] $inst
                }
            }
        }
        foreach port $setup_low {
            unset_case_analysis [get_ports $port]
        }
        set changed 0
        dict for {name inst} $cells {
            if {![dict exists $before $name]} continue
            set now [[$inst getMaster] getName]
            set former [flavour [dict get $before $name]]
            if {[flavour $now] eq $former || [flavour $now] eq ""} continue
            set back [$db findMaster [regsub {_ASAP7_75t_(L|R|SL)$} $now _ASAP7_75t_$former]]
            if {$back eq "NULL" || ![same_footprint [$back getName] $now]} continue
            $inst swapMaster $back
            incr changed
        }
        incr given_back $changed
        if {!$changed} break
    }
    puts "$stage: recovery: $given_back cells went back to their former flavour in $rounds rounds,\
        [llength $ends] endpoints stay under $setup_margin ps"

    # CHANGES THAT STAND
    set after [logic_masters]
    set counts {resized 0 swapped 0 both 0}
    set moves {}
    set file [open $::build/recover.tsv w]
    puts $file "# instance\tbefore\tafter"
    dict for {name master} $before {
        if {![dict exists $after $name] || [dict get $after $name] eq $master} continue
        set now [dict get $after $name]
        puts $file "$name\t$master\t$now"
        if {[flavour $master] eq [flavour $now]} {
            dict incr counts resized
            continue
        }
        dict incr moves "[flavour $master] to [flavour $now]"
        dict incr counts [expr {[same_footprint $master $now] ? "swapped" : "both"}]
    }
    close $file

    lassign [census $before] count_before slvt_before area_before
    lassign [census $after] count_after slvt_after area_after
    puts "$stage: recovery: [dict get $counts resized] cells resized, [dict get $counts swapped] swapped in\
        threshold voltage alone, [dict get $counts both] resized and swapped"
    dict for {move count} $moves {
        puts "$stage: recovery: $count cells $move"
    }
    puts [format "%s: recovery: SLVT %.1f%% of %d cells before, %.1f%% of %d after" $stage \
        $slvt_before $count_before $slvt_after $count_after]
    puts [format "%s: recovery: cell area %.1f um2 before, %.1f um2 after" $stage $area_before $area_after]
    report_slacks $stage "after recovery, routed" [corner_slacks $setup_low]
    if {$slvt_after > $::slvt_share_limit} {
        error [format "%s: SLVT share %.1f%% is over %d%%" $stage $slvt_after $::slvt_share_limit]
    }
}
