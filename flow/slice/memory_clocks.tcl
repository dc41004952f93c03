source flow/slice/config.tcl
set_thread_count $thread_count

# CORNER
set corner $::env(MEMORY_CLOCK_CORNER)
if {$corner ni {SS TT FF}} {
    error "memory clocks: no corner $corner"
}
set slew_limit 60
if {[info exists ::env(MEMORY_CLOCK_SLEW_LIMIT)]} {
    set slew_limit $::env(MEMORY_CLOCK_SLEW_LIMIT)
}

# LAYOUT AND PARASITICS
# Sign-off's own extraction of this corner, so that the slews are those that sign-off times.
set spef build/signoff/$level/parasitics/$corner.spef
foreach file [list $build/final.odb $spef] {
    if {![file exists $file]} {
        error "memory clocks: $file is missing"
    }
}
foreach file [corner_liberty_files $corner] {
    read_liberty $file
}
read_db $build/final.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef

proc rise_slew {pin} {
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew]} {
        error "memory clocks: no slew at [get_full_name $pin]"
    }
    return $slew
}
proc rise_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        error "memory clocks: no clock reaches [get_full_name $pin]"
    }
    return [sta::time_sta_ui [$path arrival]]
}

# REGISTERS' MEAN
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $macro_masters} continue
    set total [expr {$total + [rise_arrival $pin]}]
    incr count
}
if {$count == 0} {
    error "memory clocks: no flip-flop clock pins"
}
set mean [expr {$total / $count}]
puts [format "memory clocks: %s: flip-flops' mean clock arrival %.1f ps over %d pins" $corner $mean $count]

# MEMORY CLOCK PINS
# Each memory's clock must arrive ahead of the registers' mean, which pays for its 50 ps of hold,
# and within sign-off's slew limit at TT, where that limit applies to the flip-flops.
set failures 0
set pins 0
foreach macro $macro_masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
        foreach name {clk rclk wclk} {
            set pin [get_pins -quiet [get_full_name $cell]/$name]
            if {$pin eq ""} continue
            incr pins
            set slew [rise_slew $pin]
            set arrival [rise_arrival $pin]
            set verdict ok
            if {$arrival >= $mean} {
                set verdict "late"
            }
            if {$corner eq "TT" && $slew > $slew_limit} {
                set verdict [expr {$verdict eq "ok" ? "slew" : "late, slew"}]
            }
            if {$verdict ne "ok"} {
                incr failures
            }
            puts [format "memory clocks: %s: %s slew %.1f ps, arrival %.1f ps, %s" $corner \
                [get_full_name $pin] $slew $arrival $verdict]
        }
    }
}
if {$pins != 5} {
    error "memory clocks: $pins memory clock pins, not 5"
}
if {$failures} {
    error "memory clocks: $corner: $failures of $pins memory clock pins fail"
}
puts "memory clocks: $corner: $pins pins passed (slew limit $slew_limit ps at TT)"
