# CONSTRAINTS THAT MATCH
# A constraint on a name that matches nothing only warns in the timer, so
# its warnings are caught and stop the run.
proc read_constraints {sdc} {
    tee -variable sdc_log [list read_sdc $sdc]
    set unmatched [regexp -all -line {^.*(STA-0(36[0-9]|473)|not found).*$} $sdc_log]
    if {$unmatched} {
        error "constraints: $unmatched lines of $sdc match nothing"
    }
}

# UNCONSTRAINED ENDPOINTS
# Every endpoint is timed and every register clocked. Only the scan outputs
# may stay open until the chains are stitched: the top's own are tied low in
# the RTL, and the slices' have no arc in the view of an unstitched slice.
# A line of the report that is not understood counts as a fault.
proc check_constrained {} {
    tee -variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock }
    set kind ""
    set faults 0
    set waiting 0
    foreach line [split $setup_log \n] {
        if {[regexp {^Warning: There (is|are) [0-9]+ (.*)\.$} $line -> verb kind]} {
            continue
        }
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            if {$kind eq "unconstrained endpoints" && [string match {scan_out\[*\]} $name]} {
                incr waiting
                continue
            }
            puts "timing: $kind: $name"
        } elseif {[string trim $line] eq ""} {
            continue
        } else {
            puts "timing: $line"
        }
        incr faults
    }
    if {$waiting} {
        puts "timing: $waiting scan outputs are open until the chains are stitched"
    }
    if {$faults} {
        error "timing: $faults unconstrained or unclocked endpoints"
    }
}

# SUPPLIES
# Every supply pin of every instance (cells, taps and slices) must sit on
# VDD or VSS, and both nets must form one connected grid.
proc check_supplies {args} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                incr open
                if {$open <= 10} {
                    puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] not on $wanted"
                }
            }
        }
    }
    if {$open} {
        error "supplies: $open supply pins not connected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
}

# SLICES
# Eight slices, fixed, inside the die, on the manufacturing grid, apart from
# each other, the upper row in R0 and the lower row in MX.
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set index [slice_index $inst]
        set wanted [expr {$index < 4 ? "R0" : "MX"}]
        if {![$inst isFixed]} {
            puts "macros: $name is not fixed"
            incr faults
        }
        if {[$inst getOrient] ne $wanted} {
            puts "macros: $name is [$inst getOrient], not $wanted"
            incr faults
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            puts "macros: $name is outside the die"
            incr faults
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "macros: $name is off the manufacturing grid"
            incr faults
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                puts "macros: $name overlaps $other"
                incr faults
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] != 16} {
        puts "macros: [expr {[llength $boxes] / 2}] blocks, not 8"
        incr faults
    }

    # CHANNELS
    # Neighbours in a row are slices k and k + 1 of one row, at most 10 um apart.
    set widest [ord::microns_to_dbu $::channel_limit_um]
    foreach {name box} $boxes {
        foreach {other other_box} $boxes {
            if {[lindex $box 1] != [lindex $other_box 1] || [lindex $other_box 0] < [lindex $box 2]} {
                continue
            }
            set gap [expr {[lindex $other_box 0] - [lindex $box 2]}]
            set nearer 1
            foreach {third third_box} $boxes {
                if {[lindex $third_box 1] == [lindex $box 1] && [lindex $third_box 0] >= [lindex $box 2] &&
                    [lindex $third_box 0] < [lindex $other_box 0]} {
                    set nearer 0
                }
            }
            if {$nearer && $gap > $widest} {
                puts [format "macros: the channel from %s to %s is %.2f um, over %.1f um" $name $other \
                    [ord::dbu_to_microns $gap] $::channel_limit_um]
                incr faults
            }
        }
    }

    # OUTLINE
    set ratio [expr {double([$die dx]) / [$die dy]}]
    puts [format "macros: die %.2f x %.2f um, %.3f:1" [ord::dbu_to_microns [$die dx]] \
        [ord::dbu_to_microns [$die dy]] $ratio]
    if {$ratio < [lindex $::outline_ratio 0] || $ratio > [lindex $::outline_ratio 1]} {
        puts [format "macros: the die's width over its height is %.3f, outside %s to %s" $ratio {*}$::outline_ratio]
        incr faults
    }
    if {$faults} {
        error "macros: $faults faults"
    }
}

# SLVT SHARE
# The top's own cells, slices, taps and fill aside, hold at most the limit in SLVT.
proc check_slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
    puts [format "slvt: %.1f%% of %d cells" $share $cells]
    if {$share > $::slvt_share_limit} {
        error [format "slvt: %.1f%% of the cells, over %d%%" $share $::slvt_share_limit]
    }
}

