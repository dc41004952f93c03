# LEAST PERIOD OF A SLICE VIEW
# write_timing_model states the clock pin's minimum_period with the derates on the whole clock
# path of each register pair and no credit for the part of the tree that launch and capture
# share, as sign-off gives it. A slice level whose view_min_period is timer has its views state
# the timer's own least period instead, taken in the same session of one corner.

proc slice_level_setting {level name} {
    set file flow/slice/levels/$level.tcl
    set reader [interp create]
    try {
        $reader eval [list source $file]
        if {![$reader eval [list info exists $name]]} {
            error "view: $file sets no $name"
        }
        return [$reader eval [list set $name]]
    } finally {
        interp delete $reader
    }
}

# The least period counts single-cycle paths between registers, memories and clock gates, with
# the uncertainty, the derates and the common path's credit. A launch and a capture on opposite
# edges are left out of it, so the worst slack between registers is taken as well, and the
# larger of the two holds at the clock's own period.
proc timer_min_period {clock_name} {
    set clock [get_clocks -quiet $clock_name]
    if {[llength $clock] != 1} {
        error "view: no clock $clock_name to take the least period of"
    }
    set period [get_property $clock period]
    set least [sta::time_sta_ui [sta::find_clk_min_period $clock 0]]
    if {![string is double -strict $least] || $least <= 0.0} {
        error "view: the timer gives no least period of $clock_name ($least)"
    }

    set ends [find_timing_paths -path_delay max -from [all_registers -clock_pins] \
        -to [all_registers -data_pins] -group_path_count 1]
    if {![llength $ends]} {
        error "view: no path between registers on $clock_name"
    }
    set worst [tcl::mathfunc::min {*}[lmap end $ends { sta::time_sta_ui [$end slack] }]]
    set between [expr {$period - $worst}]

    puts [format "view: %s least period %.3f ps, period less the worst slack between registers %.3f ps" \
        $clock_name $least $between]
    return [expr {max($least, $between)}]
}

# Each minimum_period group of the pin takes the figure in its rise and its fall constraint. A
# view without such a group, or with one that holds other than two scalar values, stops the
# session.
proc restate_min_period {file pin_name period} {
    set stream [open $file r]
    set text [read $stream]
    close $stream

    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
        error "view: $file has no pin $pin_name"
    }
    set end [group_end $text [string first "\{" $text $start]]
    set pin [string range $text $start $end]

    set stated [format %.5f $period]
    set written {}
    set index 0
    while {[set found [string first "timing()" $pin $index]] >= 0} {
        set close [group_end $pin [string first "\{" $pin $found]]
        set group [string range $pin $found $close]
        if {[regexp {timing_type\s*:\s*minimum_period\s*;} $group]} {
            if {[regexp -all {constraint\s*\(\s*scalar\s*\)} $group] != 2} {
                error "view: the minimum_period of $pin_name in $file is not a scalar rise and fall"
            }
            regexp {values\s*\(\s*"([^"]*)"\s*\)} $group -> old
            lappend written $old
            if {[regsub -all {values\s*\(\s*"[^"]*"\s*\)} $group "values(\"$stated\")" group] != 2} {
                error "view: the minimum_period of $pin_name in $file holds other than two values"
            }
            set pin [string replace $pin $found $close $group]
            set close [expr {$found + [string length $group] - 1}]
        }
        set index [expr {$close + 1}]
    }
    if {![llength $written]} {
        error "view: $file has no minimum_period on the pin $pin_name"
    }

    set stream [open $file w]
    puts -nonewline $stream [string replace $text $start $end $pin]
    close $stream
    puts "view: minimum_period of $pin_name [join $written {, }] ps as written, $stated ps stated"
}

proc group_end {text open} {
    if {$open < 0} {
        error "view: a group without a body"
    }
    set depth 0
    set length [string length $text]
    for {set index $open} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {!$depth} {
                    return $index
                }
            }
        }
    }
    error "view: a group that does not close"
}
