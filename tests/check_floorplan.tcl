source flow/slice/config.tcl

set def_file $build/place.def
if {[info exists ::env(CHECK_DEF)]} {
    set def_file $::env(CHECK_DEF)
}
foreach file $lef_files {
    read_lef $file
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses {}
set tolerance [expr {round(0.05 * $dbu)}]

proc miss {text} {
    lappend ::misses $text
    puts "MISS: $text"
}

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend cells $inst
    }
}

# OUTLINE
# The core is the level's own, and the die keeps within the outline goal of the level's limits.
set core_size [list [microns [$core dx]] [microns [$core dy]]]
if {$core_size ne [list [format %.3f $core_width] [format %.3f $core_height]]} {
    miss "core [join $core_size { x }] um, not the level's $core_width x $core_height um"
}
set limits_file signoff/$level.limits.toml
set file [open $limits_file]
set limits [read $file]
close $file
if {![regexp {figure = "die_area_um2"\s*\nmax = ([0-9.]+)} $limits -> area_goal]} {
    error "no die_area_um2 goal in $limits_file"
}
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
puts [format "die %s x %s um, %.0f um2 against %s" [microns [$die dx]] [microns [$die dy]] $die_area $area_goal]
if {$die_area > $area_goal} {
    miss [format "die area %.0f um2 over the goal of %s" $die_area $area_goal]
}

# UTILISATION
# Cells, taps and memories over the core, between 50% and 62%. Fill cells are not counted.
set used 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilisation [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "utilisation %.1f%%" $utilisation]
if {$utilisation < 50 || $utilisation > 62} {
    miss [format "utilisation %.1f%% lies outside 50%% to 62%%" $utilisation]
}

# MEMORIES
# Four, fixed, inside the core, apart, each flush with an edge other than the port edge.
if {[llength $macros] != 4} {
    miss "[llength $macros] memories, not 4"
}
set edges [dict create \
    left [expr {[$core xMin]}] right [expr {[$core xMax]}] \
    bottom [expr {[$core yMin]}] top [expr {[$core yMax]}]]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        miss "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        miss "$name lies outside the core"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $box {*}[lmap side {xMin yMin xMax yMax} { [$other getBBox] $side }]]} {
            miss "$name overlaps [$other getName]"
        }
    }
    set flush {}
    foreach {edge position} [list left [$box xMin] right [$box xMax] bottom [$box yMin] top [$box yMax]] {
        if {abs($position - [dict get $edges $edge]) <= $tolerance} {
            lappend flush $edge
        }
    }
    if {$pin_edge in $flush} {
        miss "$name stands on the port edge"
    } elseif {![llength $flush]} {
        miss "$name is flush with no edge of the core"
    }

    # PIN EDGE
    # The signal pins must lie on M4 along one edge of the memory, and face rows of logic just
    # beyond the halo, not the core edge or the back of another memory.
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "M4"} {
                    miss "$name/[[$iterm getMTerm] getName] is not on M4"
                }
            }
        }
        set pin_box [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr count
    }
    set pin_x [expr {$sum_x / $count}]
    set pin_y [expr {$sum_y / $count}]
    set sides [list \
        left [expr {$pin_x - [$box xMin]}] right [expr {[$box xMax] - $pin_x}] \
        bottom [expr {$pin_y - [$box yMin]}] top [expr {[$box yMax] - $pin_y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $sides] 0]
    set reach [expr {round(($macro_halo + 2.0) * $dbu)}]
    set near [expr {round($macro_halo * $dbu)}]
    set quarter_x [expr {([$box xMax] - [$box xMin]) / 4}]
    set quarter_y [expr {([$box yMax] - [$box yMin]) / 4}]
    switch $side {
        left { set probe [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] + $quarter_y}] [expr {[$box xMin] - $near}] [expr {[$box yMax] - $quarter_y}]] }
        right { set probe [list [expr {[$box xMax] + $near}] [expr {[$box yMin] + $quarter_y}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] - $quarter_y}]] }
        bottom { set probe [list [expr {[$box xMin] + $quarter_x}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] - $quarter_x}] [expr {[$box yMin] - $near}]] }
        top { set probe [list [expr {[$box xMin] + $quarter_x}] [expr {[$box yMax] + $near}] [expr {[$box xMax] - $quarter_x}] [expr {[$box yMax] + $reach}]] }
    }
    set facing 0
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] {*}$probe]} {
            set facing 1
            break
        }
    }
    puts "$name: [$inst getOrient], flush [join $flush {, }], pins on its $side edge"
    if {$side in $flush || !$facing} {
        miss "$name has its pins on its $side edge, away from the logic"
    }

    # KEEP-OUT
    # No row may come nearer to a memory than the halo.
    set halo [expr {round($macro_halo * $dbu) - $tolerance}]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
            miss "row [$row getName] comes within the $macro_halo um halo of $name"
            break
        }
    }
}

# PORTS
# Every signal port lies on the port edge, on the pin layer; the supply pins are on M6 alone.
set port_edge_position [dict get [dict create left [$die xMin] right [$die xMax] bottom [$die yMin] top [$die yMax]] $pin_edge]
set signal_ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne $supply_pin_layer} {
                    miss "supply pin $name is on $layer, not $supply_pin_layer"
                }
                continue
            }
            if {$layer ne $pin_layer} {
                miss "port $name is on $layer, not $pin_layer"
            }
            set position [dict get [dict create left [$box xMin] right [$box xMax] bottom [$box yMin] top [$box yMax]] $pin_edge]
            if {$position != $port_edge_position} {
                miss "port $name is not on the $pin_edge edge"
            }
        }
    }
    if {!$supply} {
        incr signal_ports
        if {![llength [$bterm getBPins]]} {
            miss "port $name has no pin"
        }
    }
}
puts "$signal_ports signal ports on the $pin_edge edge"

# ROUTING LAYERS
# Signals and clocks route up to M6, the block's top layer.
foreach range [list $signal_layers $clock_layers] {
    if {[lindex [split $range -] 1] ne "M6"} {
        miss "the flow routes $range, not up to M6"
    }
}
set top_level [[[[ord::get_db] getTech] findLayer M6] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                miss "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}

# SCAN
# Every flip-flop is a scan flip-flop. The four chains are either stitched from scan_in[n] to
# scan_out[n], or not yet stitched, with all eight ports in place.
set flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        miss "[$inst getName] is a $master, not a scan flip-flop"
    }
}
puts "[llength $flops] scan flip-flops"

proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Every scan input and output port that a net reaches through buffers and inverters. The net of
# a flip-flop also feeds logic, and that of a port register an output port too.
proc chain_ends {net} {
    set ends {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ends [list port [$bterm getName]]
        }
    }
    foreach iterm [next_loads $net] {
        set mterm [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$mterm eq "SI" && [string match SDFH* $master]} {
            lappend ends [list flop [$iterm getInst]]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            lappend ends {*}[chain_ends [[[$iterm getInst] findITerm Y] getNet]]
        }
    }
    return $ends
}

# The next scan input of the chain, else its scan output.
proc chain_step {net chain} {
    set ends [chain_ends $net]
    foreach end $ends {
        if {[lindex $end 0] eq "flop"} {
            return $end
        }
    }
    foreach end $ends {
        if {$end eq [list port "scan_out\[$chain\]"]} {
            return $end
        }
    }
    return [lindex $ends 0]
}

set stitched 0
foreach flop $flops {
    set driver [[[$flop findITerm SI] getNet] getName]
    if {$driver ne [[[$flop findITerm D] getNet] getName]} {
        set stitched 1
        break
    }
}
set chained 0
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        miss "scan_in\[$chain\] or scan_out\[$chain\] is missing"
        continue
    }
    if {!$stitched} continue
    set length 0
    set step [chain_step [$scan_in getNet] $chain]
    while {[lindex $step 0] eq "flop" && $length <= [llength $flops]} {
        incr length
        set step [chain_step [[[lindex $step 1] findITerm QN] getNet] $chain]
    }
    if {$step ne [list port "scan_out\[$chain\]"]} {
        miss "chain $chain leaves scan_in\[$chain\] and does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
    incr chained $length
}
if {$stitched} {
    puts "chains of [join $lengths {, }] flip-flops"
    if {$chained != [llength $flops]} {
        miss "the chains hold $chained of [llength $flops] flip-flops"
    }
    if {[llength $lengths] == 4 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        miss "the chains are not balanced"
    }
} else {
    puts "chains not stitched yet, scan ports in place"
}

# SPARE CELLS
source flow/common/spares.tcl
foreach fault [report_spares aps_slice [expr {$spare_columns * $spare_rows}] $spare_mix $spare_reach] {
    miss $fault
}

# THRESHOLD VOLTAGES
set slvt 0
foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / [llength $cells]}]
puts [format "SLVT %.1f%% of %d cells" $share [llength $cells]]
if {$share > $slvt_share_limit} {
    miss [format "SLVT is %.1f%% of the cells, over %d%%" $share $slvt_share_limit]
}

if {[llength $misses]} {
    puts "FLOORPLAN CHECK FAILED: [llength $misses] misses in $def_file"
    exit 1
}
puts "FLOORPLAN CHECK PASSED: $def_file"
