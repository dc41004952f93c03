# ENDPOINT TABLE
# One line for every endpoint whose worst path has less than the given slack: the path's ends,
# their cells, the clock arrival at each end, and the path's delay split into cells and wires.
# flow/common/endpoint_groups.py sorts the lines into units and classes.

proc pin_cell {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set instance [$pin instance]
    return [get_property $instance ref_name]
}

proc pin_owner {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    set instance [$pin instance]
    return [get_full_name $instance]
}

# Early and late clock arrival at a register's clock pin. A path that starts or ends at a port
# has none.
proc clock_arrival {pin early_or_late} {
    if {$pin eq "" || $pin eq "NULL"} {
        return ""
    }
    set value [get_property $pin [dict get {early arrival_min_rise late arrival_max_rise} $early_or_late]]
    if {![string is double -strict $value]} {
        return ""
    }
    return [format %.1f $value]
}

# The clock pin of a path's start: a flip-flop's CLK, a memory's clk or read clock, or the clock
# of a hardened view.
proc start_clock_pin {pin} {
    set owner [pin_owner $pin]
    foreach name {CLK clk rclk} {
        set clock_pin [get_pins -quiet $owner/$name]
        if {$clock_pin ne ""} {
            return $clock_pin
        }
    }
    error "endpoints: no clock pin on $owner"
}

proc write_endpoints {path_delay slack_limit file_name} {
    set capture_side [dict get {max early min late} $path_delay]
    set paths [find_timing_paths -path_delay $path_delay -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $slack_limit]
    set file [open $file_name w]
    puts $file [join {slack start start_cell end end_cell launch capture skew cells cell_ps wire_ps} \t]
    foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set points [get_property $path points]
        if {[llength $points] == 0} {
            error "endpoints: path to [get_full_name $end] has no points"
        }

        # Cells and wires: a step inside one instance is a cell arc, any other step a wire.
        set cell_ps 0.0
        set wire_ps 0.0
        set cells 0
        set previous ""
        foreach point $points {
            # The point's own methods, since the property lookup fails on the pins of a
            # hierarchical netlist.
            set pin [$point pin]
            set arrival [sta::time_sta_ui [$point arrival]]
            if {$previous ne ""} {
                lassign $previous previous_owner previous_arrival
                set step [expr {$arrival - $previous_arrival}]
                if {[pin_owner $pin] ne "" && [pin_owner $pin] eq $previous_owner} {
                    set cell_ps [expr {$cell_ps + $step}]
                    incr cells
                } else {
                    set wire_ps [expr {$wire_ps + $step}]
                }
            }
            set previous [list [pin_owner $pin] $arrival]
        }

        # Launch and capture arrivals at the clock pins of the two ends. The start's clock-to-output
        # counts as a cell arc.
        set launch ""
        if {[pin_cell $start] ne "port"} {
            set clock_pin [start_clock_pin $start]
            set launch [clock_arrival $clock_pin [dict get {max late min early} $path_delay]]
            if {$launch ne ""} {
                set cell_ps [expr {$cell_ps + [sta::time_sta_ui [[lindex $points 0] arrival]] - $launch}]
                incr cells
            }
        }
        set capture ""
        catch {
            set capture [clock_arrival [get_property $path endpoint_clock_pin] $capture_side]
        }
        # The timer's own skew, with the common path's pessimism taken off.
        set skew ""
        if {$launch ne "" && $capture ne ""} {
            set skew [format %.1f [sta::time_sta_ui [$path clk_skew]]]
        }
        puts $file [join [list [format %.1f [get_property $path slack]] \
            [get_full_name $start] [pin_cell $start] [get_full_name $end] [pin_cell $end] \
            $launch $capture $skew $cells [format %.1f $cell_ps] [format %.1f $wire_ps]] \t]
    }
    close $file
    puts "endpoints: $path_delay: [llength $paths] endpoints below $slack_limit ps in $file_name"
}
