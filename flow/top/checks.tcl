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
# Eight slices, fixed, inside the die, on the manufacturing grid, apart from each other, each in
# the orientation that the level's grid of slices gives it.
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
        set wanted [lindex [dict get $::slice_grid $index] 2]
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
    # Neighbours are slices on one side of the spine, next to each other along it, at most 10 um
    # apart. A cell or a row in a channel is a fault too.
    set widest [ord::microns_to_dbu $::channel_limit_um]
    set sides {}
    foreach {name box} $boxes {
        dict lappend sides [spine_across {*}[lrange $box 0 1]] \
            [list [spine_along {*}[lrange $box 0 1]] [spine_along {*}[lrange $box 2 3]] $name $box]
    }
    set channels {}
    dict for {across members} $sides {
        set members [lsort -integer -index 0 $members]
        for {set k 1} {$k < [llength $members]} {incr k} {
            lassign [lindex $members [expr {$k - 1}]] - low_end name box
            lassign [lindex $members $k] high_start - other other_box
            set gap [expr {$high_start - $low_end}]
            if {$gap > $widest} {
                puts [format "macros: the channel from %s to %s is %.2f um, over %.1f um" $name $other \
                    [ord::dbu_to_microns $gap] $::channel_limit_um]
                incr faults
            }
            set across_low [tcl::mathfunc::max [spine_across {*}[lrange $box 0 1]] [spine_across {*}[lrange $other_box 0 1]]]
            set across_high [tcl::mathfunc::min [spine_across {*}[lrange $box 2 3]] [spine_across {*}[lrange $other_box 2 3]]]
            lappend channels [list {*}[spine_point $low_end $across_low] {*}[spine_point $high_start $across_high]]
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        foreach channel $channels {
            if {[$row_box xMin] < [lindex $channel 2] && [lindex $channel 0] < [$row_box xMax] &&
                [$row_box yMin] < [lindex $channel 3] && [lindex $channel 1] < [$row_box yMax]} {
                puts "macros: row [$row getName] lies in a channel"
                incr faults
            }
        }
    }

    # OUTLINE
    # The die's extent along the spine over its extent across it.
    set ratio [expr {double([spine_along [$die dx] [$die dy]]) / [spine_across [$die dx] [$die dy]]}]
    puts [format "macros: die %.2f x %.2f um, %.3f along the spine over across it" [ord::dbu_to_microns [$die dx]] \
        [ord::dbu_to_microns [$die dy]] $ratio]
    if {$ratio < [lindex $::outline_ratio 0] || $ratio > [lindex $::outline_ratio 1]} {
        puts [format "macros: the die's ratio is %.3f, outside %s to %s" $ratio {*}$::outline_ratio]
        incr faults
    }
    if {$faults} {
        error "macros: $faults faults"
    }
}

# PINS
# Every signal port on its edge within the spine's span, each slice's scan ports on the edge that
# the level gives that slice, and the clock, the reset and the scan enable on their edge within
# 2 um of the outer end of their channel.
proc check_pins {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    lassign [spine_span] spine_low spine_high
    set faults 0
    set wanted {}
    dict for {edge patterns} $::pin_edges {
        foreach pattern $patterns {
            dict set wanted [string map {[ \\[ ] \\]} $pattern] $edge
        }
    }
    dict for {index edge} $::slice_scan_edges {
        for {set chain 0} {$chain < 4} {incr chain} {
            set bit [expr {4 + 4 * $index + $chain}]
            dict set wanted "scan_in\\\[$bit\\\]" $edge
            dict set wanted "scan_out\\\[$bit\\\]" $edge
        }
    }
    set clock_names [dict keys [dict get $::clock_pins offsets]]
    set clock_edge [dict get $::clock_pins edge]
    lassign [dict get $::clock_pins channel] first second
    set channel_ends {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [slice_index $inst] in [list $first $second]} {
            set box [$inst getBBox]
            lappend channel_ends [spine_along [$box xMin] [$box yMin]] [spine_along [$box xMax] [$box yMax]]
        }
    }
    set channel_ends [lsort -integer $channel_ends]
    set channel_middle [expr {([lindex $channel_ends 1] + [lindex $channel_ends 2]) / 2}]
    set reach [ord::microns_to_dbu 2.0]

    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr count
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} {
            puts "pins: $name has [llength $pins] pins"
            incr faults
            continue
        }
        set box [[lindex $pins 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set edges {}
        foreach {edge on} [list left [expr {[$box xMin] <= [$die xMin]}] right [expr {[$box xMax] >= [$die xMax]}] \
            bottom [expr {[$box yMin] <= [$die yMin]}] top [expr {[$box yMax] >= [$die yMax]}]] {
            if {$on} {
                lappend edges $edge
            }
        }
        if {$name in $clock_names} {
            set along [spine_along $x $y]
            if {$edges ne [list $clock_edge] || abs($along - $channel_middle) > $reach} {
                puts [format "pins: %s at %.3f, %.3f um, not on the %s edge at the channel between u_slice_%s and u_slice_%s" \
                    $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $clock_edge $first $second]
                incr faults
            }
            continue
        }
        set edge ""
        dict for {pattern pattern_edge} $wanted {
            if {[string match $pattern $name]} {
                set edge $pattern_edge
                break
            }
        }
        if {$edge eq ""} {
            puts "pins: $name has no edge in the level's pin plan"
            incr faults
            continue
        }
        set across [spine_across $x $y]
        if {$edges ne [list $edge] || $across < $spine_low || $across > $spine_high} {
            puts [format "pins: %s at %.3f, %.3f um, not on the %s edge within the spine" \
                $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $edge]
            incr faults
        }
    }
    puts "pins: $count signal ports checked"
    if {$faults} {
        error "pins: $faults faults"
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

