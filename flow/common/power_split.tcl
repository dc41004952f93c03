# LEVEL AND CORNER
# One corner a session: with both corners loaded, the views and the generated clocks mix their delays.
set module $::env(MEASURE_LEVEL)
set corner $::env(MEASURE_CORNER)
if {$module ni {aps_slice aps}} {
    error "power split: MEASURE_LEVEL is $module, not aps_slice or aps"
}
if {$corner ni {SS FF}} {
    error "power split: MEASURE_CORNER is $corner, not SS or FF"
}

# CORNER LIBRARIES
if {$module eq "aps"} {
    source flow/top/config.tcl
    set libraries [corner_libs $corner]
} else {
    source flow/slice/config.tcl
    set libraries [corner_liberty_files $corner]
}

# INPUTS
set signoff_dir build/signoff/$module
if {[info exists ::env(MEASURE_SIGNOFF)]} {
    set signoff_dir $::env(MEASURE_SIGNOFF)
}
set database build/$module/final.odb
if {[info exists ::env(MEASURE_DB)]} {
    set database $::env(MEASURE_DB)
}
set out_dir build/$module/power_split
if {[info exists ::env(MEASURE_OUT)]} {
    set out_dir $::env(MEASURE_OUT)
}
set slice_views build/aps_abstract
if {[info exists ::env(MEASURE_ABSTRACT)]} {
    set slice_views $::env(MEASURE_ABSTRACT)
}
if {$module eq "aps"} {
    lappend libraries $slice_views/aps_slice_[dict get {SS slow FF fast} $corner].lib
}
set spef $signoff_dir/parasitics/$corner.spef
set constraints $signoff_dir/timing/func/$corner/effective.sdc
foreach file [concat $libraries [list $database $spef $constraints]] {
    if {![file exists $file]} {
        error "power split: $file is missing"
    }
}

# VIEWS AND LAYOUT
# Sign-off times with its own copy of a kit file where it had to mend one (the clock gates'
# falling arc loses its when condition), so that copy is read wherever there is one.
foreach file $libraries {
    if {[file pathtype $file] eq "absolute" && [file exists $signoff_dir/liberty$file]} {
        set file $signoff_dir/liberty$file
    }
    read_liberty $file
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $module} {
    error "power split: $database holds [$block getName], not $module"
}

# CONSTRAINTS
# The func mode's constraints as sign-off read them back at this corner, in ns and fF. The SDC
# itself would pick its reference register for the port budgets anew, and the layout tool's
# helper picks another one than sign-off's timer, which moves every port path.
# Output delays with a -reference_pin are held back and set again below, once the clock reaches
# the reference.
set_cmd_units -time ns -capacitance fF -resistance kohm
set file [open $constraints]
set text [read $file]
close $file
set kept {}
set held {}
set command {}
foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*set_output_delay\s} $command] && [string first -reference_pin $command] >= 0} {
        lappend held $command
    } else {
        append kept $command
    }
    set command {}
}
file mkdir $out_dir
set file [open $out_dir/$corner.sdc w]
puts -nonewline $file $kept
close $file
read_sdc $out_dir/$corner.sdc
read_spef $spef

# TIMER
# Set as sign-off's, which times each input of a gate alone where two inputs carry one signal.
if {![info exists ::env(MEASURE_TIMER_HOOK)] || ![file exists $::env(MEASURE_TIMER_HOOK)]} {
    error "power split: MEASURE_TIMER_HOOK names no file"
}
source $::env(MEASURE_TIMER_HOOK)

set facts [open $out_dir/$corner.tsv w]
proc fact {args} {
    puts $::facts [join $args \t]
}
proc ps {seconds} {
    format %.4f [expr {$seconds * 1e12}]
}
proc bare {name} {
    string map {\\ {}} $name
}
proc arrival {pin side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL" || $path eq ""} {
        error "power split: no clock reaches [get_full_name $pin]"
    }
    $path arrival
}

# OUTPUT DELAYS FROM A REFERENCE PIN
# Sign-off's timer adds the reference's clock arrival on the data's own side (late for setup,
# early for hold) and gives no common path credit. This timer takes the other side, as for a
# capture register, with the credit, which put the two 8 to 40 ps apart at release 2.0's output
# ports. Each delay is set here against the clock's edge, with sign-off's arrival taken off.
set reader [interp create -safe]
foreach kind {ports pins clocks} {
    $reader eval [list proc get_$kind {name args} "list $kind \$name"]
}
$reader eval {
    set delays {}
    proc set_output_delay {args} { lappend ::delays $args }
}
foreach command $held {
    $reader eval $command
}
set references {}
foreach arguments [$reader eval {set delays}] {
    set sides {}
    set value {}
    set clock {}
    set reference {}
    set ports {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        switch -- $word {
            -max - -min { lappend sides [string range $word 1 end] }
            -add_delay {}
            -clock { set clock [lindex $arguments [incr at] 1] }
            -reference_pin { set reference [lindex $arguments [incr at] 1] }
            default {
                if {[string is double -strict $word]} {
                    set value $word
                } elseif {[lindex $word 0] eq "ports"} {
                    lappend ports [lindex $word 1]
                } else {
                    error "power split: unparsed output delay in $constraints: $arguments"
                }
            }
        }
    }
    if {$value eq "" || $clock eq "" || $reference eq "" || ![llength $ports]} {
        error "power split: unparsed output delay in $constraints: $arguments"
    }
    if {![llength $sides]} {
        set sides {min max}
    }
    foreach side $sides {
        if {![dict exists $references $reference $side]} {
            dict set references $reference $side [list [arrival [get_pins $reference] $side] 0]
        }
        lassign [dict get $references $reference $side] seconds count
        dict set references $reference $side [list $seconds [incr count [llength $ports]]]
        set_output_delay [expr {$value - 1e9 * $seconds}] -clock [get_clocks $clock] -$side -add_delay \
            [get_ports $ports]
    }
}
interp delete $reader

fact level $module $corner
dict for {reference sides} $references {
    dict for {side entry} $sides {
        fact reference [bare $reference] $side [ps [lindex $entry 0]] [lindex $entry 1]
    }
}
fact slack [expr {$corner eq "FF" ? "hold" : "setup"}] \
    [format %.4f [expr {1000 * [worst_slack [expr {$corner eq "FF" ? "-min" : "-max"}]]}]]

# SIGN-OFF'S WORST END
# Timed here as well. The worst of all paths may lie elsewhere in each timer, since this one
# slows a gate whose inputs carry one signal, as if they switched together.
set side [expr {$corner eq "FF" ? "min" : "max"}]
set table $signoff_dir/timing/func/$corner/sta.tsv
if {![file exists $table]} {
    error "power split: $table is missing"
}
set worst_end ""
set their_ports {}
set file [open $table]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} continue
    set value [lindex $fields 4]
    if {![string is double -strict $value]} {
        error "power split: unparsed line in $table: $line"
    }
    if {$worst_end eq "" || $value < $worst_theirs} {
        set worst_end [lindex $fields 5]
        set worst_theirs $value
    }
    if {[lindex $fields 3] eq "1"} {
        set port [lindex $fields 5]
        if {![dict exists $their_ports $port] || $value < [dict get $their_ports $port]} {
            dict set their_ports $port $value
        }
    }
}
close $file
if {$worst_end eq ""} {
    error "power split: no $side slack in $table"
}
if {[string first / $worst_end] >= 0} {
    set end_object [get_pins $worst_end]
} else {
    set end_object [get_ports $worst_end]
}
set end_path [lindex [find_timing_paths -path_delay $side -to $end_object -group_path_count 1] 0]
if {$end_path eq ""} {
    error "power split: no $side path to $worst_end"
}
fact endpoint $side $worst_end [ps [$end_path slack]] [format %.4f [expr {1000 * $worst_theirs}]]

# OUTPUT PORTS
# Their paths are compared one by one.
set own_ports {}
foreach end [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1] {
    set port [bare [get_full_name [$end pin]]]
    if {![dict exists $own_ports $port] || [$end slack] < [dict get $own_ports $port]} {
        dict set own_ports $port [$end slack]
    }
}
if {![dict size $their_ports]} {
    error "power split: $table has no output port for $side"
}
foreach port [lsort [dict keys $their_ports]] {
    if {![dict exists $own_ports $port]} {
        error "power split: sign-off times output $port for $side and this timer does not"
    }
    fact port $port [ps [dict get $own_ports $port]] [format %.4f [expr {1000 * [dict get $their_ports $port]}]]
}
foreach port [dict keys $own_ports] {
    if {![dict exists $their_ports $port]} {
        error "power split: this timer times output $port for $side and sign-off does not"
    }
}

# CLOCK TREE
# From the clock port through buffers, inverters and clock gates to the pins that take the clock,
# with the number of cells passed on the way.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "power split: $database has no clk port on a net"
}
set clock_nets {}
set tree_cells {}
set sinks {}
set clock_pins {}
proc follow_clock {net depth gated} {
    if {[dict exists $::clock_nets [$net getName]]} return
    dict set ::clock_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set cell [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            set kind [expr {[string match fake* $cell] ? "memory" : "slice"}]
        } elseif {[string match ICG* $cell] && $pin eq "CLK"} {
            dict set ::tree_cells [$inst getName] [list gate $depth]
            follow_clock [[$inst findITerm GCLK] getNet] [expr {$depth + 1}] 1
            continue
        } elseif {[regexp {^(BUF|INV|CKINV)} $cell]} {
            set kind [expr {[string match *INV* $cell] ? "inverter" : "buffer"}]
            dict set ::tree_cells [$inst getName] [list $kind $depth]
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                follow_clock [$output getNet] [expr {$depth + 1}] $gated
            }
            continue
        } elseif {[$master isSequential] && $pin eq "CLK"} {
            set kind flop
        } else {
            set kind other
        }
        dict set ::sinks [$iterm getName] [list [$inst getName] $kind $depth $gated [$net getName] $iterm]
        dict lappend ::clock_pins [$inst getName] [$iterm getName]
    }
}
follow_clock [$clock_port getNet] 0 0

proc sta_pin {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    if {$pin eq "NULL" || $pin eq ""} {
        error "power split: the timer has no pin [$iterm getName]"
    }
    return $pin
}

# CELLS BY GROUP
# Unused spares keep their dont_touch mark. A change that takes a spare clears it, and that
# cell then counts with the logic or the flip-flops.
proc physical_only {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}
if {$corner eq "SS"} {
    set seen {}
    foreach inst [$block getInsts] {
        set name [bare [$inst getName]]
        if {[dict exists $seen $name]} {
            error "power split: two instances read as $name"
        }
        dict set seen $name 1
        set master [$inst getMaster]
        set cell [$master getName]
        set spare -
        if {[string match spare_* $name]} {
            set spare [expr {[$inst isDoNotTouch] ? "marked" : "used"}]
        }
        set gated -
        if {[string match fake* $cell]} {
            set group memory
        } elseif {[$master isBlock]} {
            set group slice
        } elseif {$spare eq "marked"} {
            set group spare
        } elseif {[regexp {^hold[0-9]+$} $name]} {
            set group hold
        } elseif {[dict exists $tree_cells [$inst getName]]} {
            set group [expr {[lindex [dict get $tree_cells [$inst getName]] 0] eq "gate" ? "gate" : "tree"}]
        } elseif {[$master isSequential]} {
            set group flop
        } elseif {[physical_only $master]} {
            set group physical
        } else {
            set group logic
        }
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $cell]} {
            set gated none
            if {[dict exists $clock_pins [$inst getName]]} {
                set gated [lindex [dict get $sinks [lindex [dict get $clock_pins [$inst getName]] 0]] 3]
            }
        }
        fact cell $name $cell $group $gated $spare
    }

    # ARRIVALS
    # Early and late with sign-off's derates, then the bare tree once the derates are taken off.
    set early {}
    set late {}
    dict for {iterm sink} $sinks {
        set pin [sta_pin [lindex $sink 5]]
        dict set early $iterm [arrival $pin min]
        dict set late $iterm [arrival $pin max]
    }
    # The worst pair joined by a setup path, with the common part of their tree credited.
    with_output_to_variable text { report_clock_skew -setup -include_internal_latency -digits 6 }
    set pattern {([-0-9.]+) source latency (\S+)[^\n]*\n\s*([-0-9.]+) target latency (\S+)[^\n]*\n}
    append pattern {\s*[-0-9.]+ clock uncertainty\s*\n\s*([-0-9.]+) CRPR}
    if {![regexp $pattern $text -> launch launch_pin capture capture_pin crpr]} {
        error "power split: unparsed skew report:\n$text"
    }
    fact pair [bare $launch_pin] [expr {1000 * $launch}] [bare $capture_pin] [expr {-1000 * $capture}] \
        [expr {-1000 * $crpr}]

    unset_timing_derate
    dict for {iterm sink} $sinks {
        lassign $sink inst kind depth gated net object
        fact sink [bare $iterm] $kind $depth $gated [bare $net] [ps [dict get $early $iterm]] \
            [ps [dict get $late $iterm]] [ps [arrival [sta_pin $object] max]]
    }

    # TREE AND WIRE
    dict for {name cell} $tree_cells {
        lassign $cell kind depth
        fact tree [bare $name] [[[$block findInst $name] getMaster] getName] $kind $depth
    }
    set unit [$block getDbUnitsPerMicron]
    dict for {name net} $clock_nets {
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $unit}]
        fact net [bare $name] [format %.3f $length]
    }
}

# HOLD BUFFERS
# Every hold path through each buffer that hold repair inserted, one for each endpoint. A buffer
# is counted under the first of these that it serves: a scan input, a path from an input port,
# a memory pin, a slice pin, an output port, and else a register.
proc end_kind {pin} {
    if {[$pin is_top_level_port]} {
        return output
    }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} {
        return [expr {[string match fake* [$master getName]] ? "memory" : "slice"}]
    }
    if {[string match SDFH* [$master getName]] && [$pin port_name] eq "SI"} {
        return scan
    }
    return register
}
# A buffer without a timed path is followed to its loads instead. On a scan enable, which is
# constant in the func mode, it serves the shift mode alone.
proc load_kinds {net depth} {
    set kinds {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            lappend kinds [expr {[string match fake* $cell] ? "memory" : "slice"}]
        } elseif {[string match SDFH* $cell] && $pin in {SI SE}} {
            lappend kinds [expr {$pin eq "SI" ? "scan" : "enable"}]
        } elseif {[[$inst getMaster] isSequential]} {
            lappend kinds register
        } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} $cell] && [$inst getFirstOutput] ne "NULL"} {
            lappend kinds {*}[load_kinds [[$inst getFirstOutput] getNet] [expr {$depth - 1}]]
        } else {
            lappend kinds logic
        }
    }
    foreach bterm [$net getBTerms] {
        lappend kinds output
    }
    return [lsort -unique $kinds]
}

if {$corner eq "FF"} {
    set buffers 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^hold[0-9]+$} $name]} continue
        incr buffers
        set output [$inst getFirstOutput]
        set ends [find_timing_paths -through [sta_pin $output] -path_delay min \
            -group_path_count 100000 -endpoint_path_count 1]
        set kinds {}
        set rows {}
        foreach end $ends {
            set end_pin [$end pin]
            set start [get_property $end startpoint]
            set kind [end_kind $end_pin]
            lappend kinds $kind
            if {[$start is_top_level_port]} {
                lappend kinds port
                set launch [expr {[[lindex [$end points] 0] arrival] - [$end target_clk_time]}]
                set launch_net port
            } else {
                set start_inst [[sta::sta_to_db_inst [$start instance]] getName]
                if {![dict exists $clock_pins $start_inst]} {
                    error "power split: the launch register of [get_full_name $end_pin] is not on the clock tree"
                }
                set launch {}
                foreach iterm [dict get $clock_pins $start_inst] {
                    lappend launch [arrival [sta_pin [lindex [dict get $sinks $iterm] 5]] min]
                    set launch_net [lindex [dict get $sinks $iterm] 4]
                }
                set launch [tcl::mathfunc::min {*}$launch]
            }
            set capture_net -
            set capture_pin [get_property $end endpoint_clock_pin]
            if {$capture_pin ne "" && $capture_pin ne "NULL"} {
                set capture_net [[[sta::sta_to_db_pin $capture_pin] getNet] getName]
            }
            set leaf [expr {$launch_net eq "port" || $capture_net eq "-" ? "-" :
                $launch_net eq $capture_net ? "same" : "different"}]
            lappend rows [list [bare [get_full_name $end_pin]] [bare [get_full_name $start]] [ps $launch] \
                [ps [$end target_clk_delay]] [ps [expr {abs([$end check_crpr])}]] [ps [$end margin]] $leaf]
        }
        set class none
        foreach kind {scan port memory slice output register} {
            if {$kind in $kinds} {
                set class $kind
                break
            }
        }
        if {![llength $ends]} {
            set kinds [load_kinds [$output getNet] 12]
            set class [expr {$kinds eq "enable" ? "enable" : "untimed"}]
        }
        fact hold $name [[$inst getMaster] getName] $class [llength $ends] [join [lsort -unique $kinds] ,]
        foreach row $rows {
            fact end $name $class {*}$row
        }
    }
    if {$buffers == 0} {
        error "power split: no hold buffers (hold<N>) in $database"
    }
}

fact end_of_facts
close $facts
puts "power split: $module at $corner written to $out_dir/$corner.tsv"
