source flow/top/config.tcl
set_thread_count $thread_count

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
if {![dict exists $corners $corner] || $mode ni {func shift}} {
    error "flat: no corner $corner or mode $mode"
}
set run $corner-$mode

# INPUTS
# The routed netlists and parasitics of both levels. Each can be named in
# the environment, to time another layout.
proc input_file {variable default} {
    set path $default
    if {[info exists ::env($variable)]} {
        set path $::env($variable)
    }
    if {![file readable $path]} {
        error "flat: $path is missing"
    }
    return $path
}
set top_netlist [input_file FLAT_TOP_NETLIST $build/final.v]
set top_spef [input_file FLAT_TOP_SPEF $build/final.spef]
set slice_netlist [input_file FLAT_SLICE_NETLIST $slice_build/final.v]
set slice_spef [input_file FLAT_SLICE_SPEF $slice_build/final.spef]

# LIBRARIES OF ONE CORNER
# One corner a session, since with several loaded the fast corner's
# memories and hardened views can take the slow delays.
foreach lib [corner_libs [dict get $corners $corner]] {
    read_liberty $lib
}
foreach memory $memories {
    read_liberty $platform_dir/lib/NLDM/$memory.lib
}

# NETLISTS
# The slice is linked from its own netlist, so its registers, memories and
# tree are timed where they stand, not through its timing view.
read_verilog $slice_netlist
read_verilog $top_netlist
link_design aps

# CONSTRAINTS
# The top's constraints as its sign-off read them back in this mode and corner. Read afresh, the
# SDC would pick the register that its port budgets count from among the slices' flip-flops as
# well, 11 ps earlier at FF than the top's own, and time the top's ports in another frame.
set signoff_sdc [input_file FLAT_SIGNOFF_SDC \
    build/signoff/$level/timing/$mode/[dict get {slow SS fast FF} $corner]/effective.sdc]
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $signoff_sdc
set_cmd_units -time ps -capacitance fF -resistance kohm
set_propagated_clock [all_clocks]
set file [open $signoff_sdc]
set text [read $file]
close $file
if {![regexp {set_input_delay [^\n]* -min [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{scan_in} \
        $text -> reference_name]} {
    error "flat: $signoff_sdc gives the scan inputs no reference register"
}
set outside [list -clock clk -reference_pin [get_pins $reference_name]]

# PARASITICS
read_spef $top_spef
set slices [lsort [lmap cell [get_cells -filter "ref_name == aps_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 8} {
    error "flat: [llength $slices] slices in $top_netlist, not 8"
}
foreach slice $slices {
    read_spef -path $slice $slice_spef
}
report_parasitic_annotation

# TIMING
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_clock_skew -digits 1

# The earliest or latest rising clock arrival at a pin.
proc rising_arrival {pin side} {
    set times {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "* clk ^ (clock *" [$path tag]]} {
            lappend times [$path arrival]
        }
    }
    $paths finish
    if {![llength $times]} {
        error "flat: no $side clock arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
}

# The register from which the slice's input delays of one kind (-min or -max) count, as its
# sign-off read them. Each slice has it under the same name.
proc slice_reference_register {file_name kind} {
    set file [open $file_name]
    set text [read $file]
    close $file
    set names {}
    set pattern [string map [list KIND $kind] {^set_input_delay [^\n]* KIND [^\n]*}]
    foreach line [regexp -all -inline -line $pattern $text] {
        if {[regexp {reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name]} {
            lappend names $name
        }
    }
    set names [lsort -unique $names]
    if {[llength $names] != 1} {
        error "flat: $file_name gives [llength $names] reference registers for its $kind input delays"
    }
    return [lindex $names 0]
}

# The slice's input or output delays of one kind (-min or -max) on each port, in ps, as its
# sign-off read them.
proc slice_delays {file_name command kind} {
    set file [open $file_name]
    set text [read $file]
    close $file
    set delays {}
    set pattern [string map [list COMMAND $command KIND $kind] \
        {^COMMAND ([-0-9.e]+) [^\n]* KIND [^\n]*\[get_ports \{([^\}]+)\}\]$}]
    foreach {line value port} [regexp -all -inline -line $pattern $text] {
        dict set delays $port [expr {$value * 1000.0}]
    }
    if {![dict size $delays]} {
        error "flat: $file_name has no $command $kind"
    }
    return $delays
}

# The largest or least value over the ports that match any of the patterns.
proc group_delay {delays patterns choice} {
    set values {}
    foreach pattern $patterns {
        set found [dict filter $delays key $pattern]
        if {![dict size $found]} {
            error "flat: no delay on $pattern"
        }
        lappend values {*}[dict values $found]
    }
    return [tcl::mathfunc::$choice {*}$values]
}

# SLICE BOUNDARY
# The worst slack of the paths through each interface's pins of all eight slices. Every
# crossing runs from a register on one side to a register on the other. In the func mode
# the constraints take scan_in's setup off, so a setup path there means they were not read.
set setup_untimed {}
if {$mode eq "func"} {
    set setup_untimed {scan_in}
}
set period [sta::time_sta_ui [[get_clocks clk] period]]
set setup_uncertainty 27.0
if {$corner eq "slow" && $mode eq "func"} {
    set slice_max_sdc [input_file FLAT_SLICE_SLOW_SDC build/signoff/$slice_level/timing/func/SS/effective.sdc]
    set slice_max_reference [slice_reference_register $slice_max_sdc -max]
    set slice_max_inputs [slice_delays $slice_max_sdc set_input_delay -max]
    set slice_max_outputs [slice_delays $slice_max_sdc set_output_delay -max]
}
foreach {interface pins} {
    lane {lane_valid lane_first lane_sample*} pulse {pulse_*} rot {rot_*} corr_rd {corr_rd_*}
    corr_sum {corr_sum* corr_valid} out {out_*} scan_in {scan_in*} scan_out {scan_out*}
} {
    set through {}
    foreach slice $slices {
        foreach pin $pins {
            lappend through {*}[get_pins -quiet $slice/$pin]
        }
    }
    if {[llength $through] == 0} {
        error "flat: no pins of the $interface interface"
    }
    set late [lindex [find_timing_paths -path_delay max -through $through -sort_by_slack] 0]
    set early [lindex [find_timing_paths -path_delay min -through $through -sort_by_slack] 0]
    if {$early eq ""} {
        error "flat: no timed hold path through the $interface interface"
    }
    set hold [sta::time_sta_ui [$early slack]]
    if {$interface in $setup_untimed} {
        if {$late ne ""} {
            error "flat: a setup path through the $interface interface in the $mode mode"
        }
        puts [format "flat: %s: boundary %s: setup not timed in this mode, hold %.1f ps" $run $interface $hold]
        continue
    }
    if {$late eq ""} {
        error "flat: no timed setup path through the $interface interface"
    }
    puts [format "flat: %s: boundary %s: setup %.1f ps, hold %.1f ps" $run $interface \
        [sta::time_sta_ui [$late slack]] $hold]

    # At the slow corner, the share of the worst crossing that the top takes, in the slice's own
    # frame: an input's arrival at its first load inside the slice, and for an output the delay
    # that the top leaves after the slice's last cell, each from the slice's reference register.
    if {$corner eq "slow" && $mode eq "func" && $interface ni {scan_in scan_out}} {
        set inside [lsearch -all -inline -regexp [lmap point [$late points] {
            list [get_full_name [$point pin]] [sta::time_sta_ui [$point arrival]]
        }] {^u_slice_[0-7]/}]
        if {![llength $inside]} {
            error "flat: the worst path through the $interface interface never enters a slice"
        }
        lassign [lindex $inside 0] first_pin first_arrival
        lassign [lindex $inside end] last_pin last_arrival
        set slice [lindex [split $first_pin /] 0]
        set reference [rising_arrival [get_pins $slice/$slice_max_reference] max]
        if {$interface in {corr_sum out}} {
            set taken [expr {$period - $setup_uncertainty - ($last_arrival - $reference) \
                - [sta::time_sta_ui [$late slack]]}]
            set part "output delay"
            set slice_budget [group_delay $slice_max_outputs $pins max]
        } else {
            set taken [expr {$first_arrival - $reference}]
            set part "input delay"
            set slice_budget [group_delay $slice_max_inputs $pins max]
        }
        puts [format "flat: %s: budget %s: the top takes %.1f ps as %s, against %.0f ps" \
            $run $interface $taken $part $slice_budget]
    }
}

# ENDPOINTS
# Every endpoint below the margins, for flow/common/endpoint_groups.py.
source flow/common/endpoints.tcl
set endpoint_dir $build/endpoints
if {[info exists ::env(FLAT_ENDPOINTS)]} {
    set endpoint_dir $::env(FLAT_ENDPOINTS)
}
file mkdir $endpoint_dir
if {$corner eq "slow"} {
    write_endpoints max 10 $endpoint_dir/flat-$mode-SS-setup.tsv
} else {
    write_endpoints min 5 $endpoint_dir/flat-$mode-FF-hold.tsv
}

# LAUNCH INTO THE SLICES
# At the fast corner, the earliest arrival at each input group of the slices, from which
# their minimum input delays are set. It counts from the mean clock arrival at that slice's
# flip-flops, formed as the slice's constraints form it: the midpoint of each clock pin's
# early and late rising arrival, averaged over the slice, memories and clock gates left out.
# A hierarchical pin has no arrival of its own, so each pin is read at its earliest load
# inside the slice.

# {state path}: timed with the earliest path to a load inside the slice, or constant,
# unconnected or untimed.
proc slice_pin_arrival {slice pin} {
    set loads {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_leaf] && [$other is_load] && [string match $slice/* [get_full_name $other]]} {
            lappend loads $other
        }
    }
    $pins finish
    if {![llength $loads]} {
        return {unconnected {}}
    }
    set state constant
    set earliest {}
    foreach load $loads {
        if {[sta::pin_sim_logic_value $load] in {0 1}} continue
        set state untimed
        set path [sta::vertex_worst_arrival_path [lindex [$load vertices] 0] min]
        if {$path eq "NULL" || ![string match "* clk ^ *" [$path tag]]} continue
        if {$earliest eq "" || [$path arrival] < [$earliest arrival]} {
            set earliest $path
        }
    }
    if {$earliest ne ""} {
        return [list timed $earliest]
    }
    return [list $state {}]
}


set launch_failures 0
if {$corner eq "fast"} {
    set label "launch [dict get $corners $corner] $mode"
    set slice_sdc [input_file FLAT_SLICE_SIGNOFF_SDC build/signoff/$slice_level/timing/$mode/FF/effective.sdc]
    set slice_minima [slice_delays $slice_sdc set_input_delay -min]

    # The slice's minimum input delays count from the early clock arrival at its reference
    # register, which each slice has under the same name.
    set slice_reference [slice_reference_register $slice_sdc -min]
    set reference_early {}
    foreach slice $slices {
        dict set reference_early $slice [rising_arrival [get_pins $slice/$slice_reference] min]
    }

    # mean clock arrival of each slice
    set sums {}
    set counts {}
    foreach slice $slices {
        dict set sums $slice 0.0
        dict set counts $slice 0
    }
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set slice [lindex [split [get_full_name $cell] /] 0]
        if {$slice ni $slices || [get_property $cell ref_name] in $memories} continue
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
        set midpoint [expr {([rising_arrival $pin min] + [rising_arrival $pin max]) / 2}]
        dict set sums $slice [expr {[dict get $sums $slice] + $midpoint}]
        dict incr counts $slice
    }
    set means {}
    foreach slice $slices {
        if {[dict get $counts $slice] == 0} {
            error "flat: no flip-flops in $slice"
        }
        dict set means $slice [expr {[dict get $sums $slice] / [dict get $counts $slice]}]
    }
    puts [format "flat: %s: mean clock arrival %s ps over %s flip-flops a slice" $label \
        [join [lmap slice $slices { format %.1f [dict get $means $slice] }]] \
        [join [lsort -unique [dict values $counts]] " or "]]

    # The top's input delays count from the early clock arrival at its reference register.
    set at [lsearch -exact $outside -reference_pin]
    if {$at < 0} {
        error "flat: the top's input delays have no reference register"
    }
    set reference [lindex $outside $at+1]

    foreach {group patterns} {
        lane_ {lane_valid lane_first lane_sample*} pulse_ {pulse_*} rot_ {rot_*}
        corr_rd_ {corr_rd_en corr_rd_addr*} rst_n {rst_n} scan_en {scan_en} scan_in {scan_in*}
    } {
        set through {}
        set states {}
        set fastest {}
        set earliest_in_constraints {}
        foreach slice $slices {
            foreach pattern $patterns {
                set pins [get_pins -quiet $slice/$pattern]
                if {![llength $pins]} {
                    error "flat: no pin $slice/$pattern in the $group group"
                }
                foreach pin $pins {
                    lappend through $pin
                    lassign [slice_pin_arrival $slice $pin] state path
                    dict incr states $state
                    if {$state ne "timed"} continue
                    set arrival [expr {[sta::time_sta_ui [$path arrival]] - [dict get $means $slice]}]
                    set in_constraints [expr {[sta::time_sta_ui [$path arrival]] - [dict get $reference_early $slice]}]
                    if {$earliest_in_constraints eq "" || $in_constraints < [lindex $earliest_in_constraints 0]} {
                        set earliest_in_constraints [list $in_constraints [get_full_name $pin]]
                    }
                    if {$fastest eq "" || $arrival < [lindex $fastest 0]} {
                        set fastest [list $arrival $slice $pin $path]
                    }
                }
            }
        }
        set total [llength $through]
        set others [join [lmap state {constant unconnected untimed} {
            if {![dict exists $states $state]} continue
            format "%d %s" [dict get $states $state] $state
        }] ", "]

        # A group that case analysis holds in this mode has nothing to time.
        if {$fastest eq ""} {
            if {$states ne [list constant $total]} {
                error "flat: no timed arrival at the $group pins ($others)"
            }
            puts "flat: $label $group held constant at all $total pins"
            continue
        }

        set minimum [group_delay $slice_minima $patterns min]

        set hold_path [lindex [find_timing_paths -path_delay min -through $through -sort_by_slack] 0]
        if {$hold_path eq ""} {
            error "flat: no timed hold path through the $group pins"
        }

        # parts of the fastest bit
        lassign $fastest arrival slice pin path
        set mean [dict get $means $slice]
        set start [$path start_path]
        set start_pin [$start pin]
        set at_start [sta::time_sta_ui [$start arrival]]
        if {[$start_pin is_top_level_port]} {
            set source "port [get_full_name $start_pin]"
            set launch_clock [rising_arrival $reference min]
            set output_part "input delay"
        } else {
            set source [get_full_name [$start_pin instance]]
            set names [lmap point [$path pins] { get_full_name $point }]
            set clock_pin [lindex [$path pins] [lsearch -exact $names [get_full_name $start_pin]]+1]
            if {![get_property $clock_pin is_register_clock]} {
                error "flat: [get_full_name $start_pin] is launched from no clock pin"
            }
            set launch_clock [rising_arrival $clock_pin min]
            set output_part "clock to output"
        }
        set timed_note "[dict get $states timed] of $total pins timed"
        if {$others ne ""} {
            append timed_note ", $others"
        }
        puts [format "flat: %s %s fastest %.1f ps (%s from %s: clock %.1f, %s %.1f, wire %.1f), hold %.1f ps, %s" \
            $label $group $arrival [get_full_name $pin] $source [expr {$launch_clock - $mean}] \
            $output_part [expr {$at_start - $launch_clock}] \
            [expr {[sta::time_sta_ui [$path arrival]] - $at_start}] \
            [sta::time_sta_ui [$hold_path slack]] $timed_note]

        # The launch must not come earlier than the slice was timed for. It is read at the pin's
        # first load inside the slice, against the slice's reference register. The slice's own
        # timing adds the port's driver and the wire to that load after its minimum (up to 1.4 ps
        # at FF), so 2 ps are taken off the launch.
        lassign $earliest_in_constraints in_constraints earliest_pin
        set in_constraints [expr {$in_constraints - 2.0}]
        if {$in_constraints < $minimum} {
            puts [format "flat: %s %s earliest %.1f ps in the slice's constraints (%s) is below its minimum input delay of %.1f ps" \
                $label $group $in_constraints $earliest_pin $minimum]
            incr launch_failures
        } else {
            puts [format "flat: %s %s earliest %.1f ps in the slice's constraints (%s) against its minimum of %.1f ps: %.1f ps kept" \
                $label $group $in_constraints $earliest_pin $minimum [expr {$in_constraints - $minimum}]]
        }
    }
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
puts [format "flat: %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" \
    $run $setup $setup_total $hold $hold_total]
if {$setup < 0 || $hold < 0} {
    puts "flat: $run: negative slack"
    exit 1
}
if {$launch_failures} {
    puts "flat: $run: $launch_failures input groups launched below the slice's minimum"
    exit 1
}
