# GRID OF CLUSTERS
# Points of a regular grid over the box, {x y} in database units. A point inside a blockage is
# moved just outside one of its edges, to the nearest place that lies in the box, outside every
# blockage and at least half a pitch from the clusters placed so far, since the logic around a
# memory is what a cluster there must reach, and two clusters side by side leave a gap elsewhere.
proc spare_sites {box columns rows blockages} {
    lassign $box x0 y0 x1 y1
    set pitch_x [expr {double($x1 - $x0) / $columns}]
    set pitch_y [expr {double($y1 - $y0) / $rows}]
    set spacing [expr {max($pitch_x, $pitch_y) / 2}]
    set clearance [ord::microns_to_dbu 1.0]
    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round($x0 + ($column + 0.5) * $pitch_x)}]
            set y [expr {round($y0 + ($row + 0.5) * $pitch_y)}]
            if {[spare_blocked $x $y $blockages]} {
                set best {}
                set best_distance {}
                foreach blockage $blockages {
                    lassign $blockage bx0 by0 bx1 by1
                    foreach candidate [list [list [expr {$bx0 - $clearance}] $y] [list [expr {$bx1 + $clearance}] $y] \
                                           [list $x [expr {$by0 - $clearance}]] [list $x [expr {$by1 + $clearance}]]] {
                        lassign $candidate cx cy
                        if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1 || [spare_blocked $cx $cy $blockages]} {
                            continue
                        }
                        set crowded 0
                        foreach site $sites {
                            if {hypot($cx - [lindex $site 0], $cy - [lindex $site 1]) < $spacing} {
                                set crowded 1
                            }
                        }
                        if {$crowded} {
                            continue
                        }
                        set distance [expr {hypot($cx - $x, $cy - $y)}]
                        if {$best_distance eq "" || $distance < $best_distance} {
                            set best $candidate
                            set best_distance $distance
                        }
                    }
                }
                if {$best eq ""} {
                    error "spares: grid point at [ord::dbu_to_microns $x], [ord::dbu_to_microns $y] has no free place near it"
                }
                lassign $best x y
            }
            lappend sites [list $x $y]
        }
    }
    return $sites
}

proc spare_blocked {x y blockages} {
    foreach blockage $blockages {
        lassign $blockage bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            return 1
        }
    }
    return 0
}

# INSERTION
# Each cluster takes the mix, {master count ...}, laid out in rows about a cluster's width
# across, centred on its site, for the legaliser to settle. Every input is tied low, a tie cell
# to at most tie_fanout pins. A flip-flop takes the clock net and scan_en, and its SI stays on
# the tie until the chains are stitched. Gates and ties are marked at once. The flip-flops are
# marked only after the last repair, since the tree builder can't connect a marked cell and
# hold repair stops at a marked cell's SI. The tie nets are never marked, because the stitch
# takes each flip-flop's SI off its tie.
proc insert_spares {sites mix tie_master tie_fanout clock_net scan_net} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set width_limit [ord::microns_to_dbu 4.0]
    set tie [$db findMaster $tie_master]
    if {$tie eq "NULL"} {
        error "spares: no master $tie_master"
    }
    set cluster 0
    set count 0
    foreach site $sites {
        lassign $site center_x center_y
        set members {}
        foreach {master_name number} $mix {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            regexp {^([A-Z0-9]+)x} $master_name -> kind
            for {set index 0} {$index < $number} {incr index} {
                set name [format "spare_%02d_%s_%d" $cluster [string tolower $kind] $index]
                lappend members [odb::dbInst_create $block $master $name]
            }
        }

        set pins {}
        foreach inst $members {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                switch -- [[$iterm getMTerm] getName] {
                    CLK { $iterm connect $clock_net }
                    SE { $iterm connect $scan_net }
                    default { lappend pins $iterm }
                }
            }
        }
        set tie_count [expr {([llength $pins] + $tie_fanout - 1) / $tie_fanout}]
        for {set index 0} {$index < $tie_count} {incr index} {
            set tie_inst [odb::dbInst_create $block $tie [format "spare_%02d_tie_%d" $cluster $index]]
            set net [odb::dbNet_create $block [format "spare_%02d_low_%d" $cluster $index]]
            [$tie_inst findITerm L] connect $net
            foreach iterm [lrange $pins [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
                $iterm connect $net
            }
            lappend members $tie_inst
        }

        set x 0
        set line 0
        set lines {}
        foreach inst $members {
            set width [[$inst getMaster] getWidth]
            if {$x > 0 && $x + $width > $width_limit} {
                incr line
                set x 0
            }
            lappend lines [list $inst $x $line]
            incr x $width
        }
        set line_count [expr {$line + 1}]
        foreach entry $lines {
            lassign $entry inst offset line
            set left [expr {$center_x - $width_limit / 2 + $offset}]
            set bottom [expr {$center_y + ($line - $line_count / 2) * $row_height}]
            $inst setLocation $left $bottom
            $inst setPlacementStatus PLACED
            if {![string match SDFH* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
        }
        incr count [llength $members]
        incr cluster
    }
    puts "spares: $cluster clusters, $count cells with their ties"
    return $count
}

# The box of every row, which at the top is the spine's rows alone.
proc row_box {} {
    set box {}
    foreach row [[ord::get_db_block] getRows] {
        set row_bbox [$row getBBox]
        if {$box eq ""} {
            set box [list [$row_bbox xMin] [$row_bbox yMin] [$row_bbox xMax] [$row_bbox yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$row_bbox xMin])}] [expr {min($y0, [$row_bbox yMin])}] \
                [expr {max($x1, [$row_bbox xMax])}] [expr {max($y1, [$row_bbox yMax])}]]
        }
    }
    return $box
}

# RESERVED PLACES
# A placement blockage over the rows that each cluster will take, as insert_spares lays it out.
proc reserve_spare_sites {sites mix tie_master tie_fanout} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set width_limit [ord::microns_to_dbu 4.0]
    set width 0
    set pins 0
    foreach {master_name number} $mix {
        set master [$db findMaster $master_name]
        incr width [expr {$number * [$master getWidth]}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ni {CLK SE}} {
                incr pins $number
            }
        }
    }
    incr width [expr {(($pins + $tie_fanout - 1) / $tie_fanout) * [[$db findMaster $tie_master] getWidth]}]
    set lines [expr {($width + $width_limit - 1) / $width_limit + 1}]
    set reserved {}
    foreach site $sites {
        lassign $site x y
        set bottom [expr {$y - ($lines / 2) * $row_height}]
        lappend reserved [odb::dbBlockage_create $block [expr {$x - $width_limit / 2}] $bottom \
            [expr {$x + $width_limit / 2 + $width_limit / 4}] [expr {$bottom + $lines * $row_height}]]
    }
    return $reserved
}

# MARKS
proc spare_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc mark_spare_flops {} {
    set marked 0
    foreach inst [spare_instances] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr marked
        }
    }
    puts "spares: $marked flip-flops marked"
}

# Every spare must still be there and marked, clusters times the mix, ties aside.
proc check_spares {clusters mix} {
    set expected 0
    foreach {master number} $mix {
        incr expected [expr {$clusters * $number}]
    }
    set count 0
    foreach inst [spare_instances] {
        if {![$inst isDoNotTouch]} {
            error "spares: [$inst getName] is not marked"
        }
        if {![string match TIE* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    if {$count != $expected} {
        error "spares: $count cells besides the ties, expected $expected"
    }
    puts "spares: $count cells besides the ties, all marked"
}

# SPARE REPORT
# Spares by master, and the greatest distance from a logic cell to the middle of the nearest
# cluster. No spares, a count off the mix or a cell beyond the reach is a fault, returned as text.
proc report_spares {level clusters mix reach} {
    set block [ord::get_db_block]
    set counts {}
    set sums {}
    set logic {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
            dict incr counts [$master getName]
            if {![dict exists $sums $cluster]} {
                dict set sums $cluster {0.0 0.0 0}
            }
            lassign [dict get $sums $cluster] sum_x sum_y members
            dict set sums $cluster [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr members]]
        } else {
            lappend logic $x $y
        }
    }

    set faults {}
    if {[dict size $counts] == 0} {
        return [list "$level has no spare cells"]
    }
    foreach {master number} $mix {
        set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        puts [format "spares: %-8s %-22s %5d" $level $master $found]
        if {$found != $clusters * $number} {
            lappend faults "$level has $found $master, not [expr {$clusters * $number}]"
        }
    }
    dict for {master found} $counts {
        if {[lsearch -exact $mix $master] < 0} {
            puts [format "spares: %-8s %-22s %5d" $level $master $found]
        }
    }
    if {[dict size $sums] != $clusters} {
        lappend faults "$level has [dict size $sums] clusters, not $clusters"
    }

    set middles {}
    dict for {cluster sum} $sums {
        lassign $sum sum_x sum_y members
        lappend middles [expr {$sum_x / $members}] [expr {$sum_y / $members}]
    }
    set farthest 0.0
    set farthest_at {0 0}
    foreach {x y} $logic {
        set nearest {}
        foreach {middle_x middle_y} $middles {
            set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_at [list $x $y]
        }
    }
    set farthest_um [ord::dbu_to_microns [expr {round($farthest)}]]
    lassign $farthest_at x y
    puts [format "spares: %s: %d clusters, farthest logic cell %.1f um from a cluster (at %.1f, %.1f), reach %s um" \
        $level [dict size $sums] $farthest_um [ord::dbu_to_microns [expr {round($x)}]] \
        [ord::dbu_to_microns [expr {round($y)}]] $reach]
    if {$farthest_um > $reach} {
        lappend faults [format "a logic cell of %s lies %.1f um from the nearest cluster, over %s um" $level $farthest_um $reach]
    }
    return $faults
}
