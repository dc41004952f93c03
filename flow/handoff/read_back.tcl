set handoff $::env(READ_BACK_DIR)
set level $::env(READ_BACK_LEVEL)
set role $::env(READ_BACK_CORNER)
set part $::env(READ_BACK_PART)
set corner [dict get {slow SS typical TT fast FF} $role]
set folder $handoff/$level
set run "$level $role $part"

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { file join $platform_dir/lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set liberty_dir $platform_dir/lib/NLDM
set memories {fakeram_256x64 fakeram_256x128 fakeregfile_32x46}
source flow/handoff/harness.tcl

# An integrator's session sets none of the flow's variables.
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE SDC_NO_DRIVERS} {
    unset -nocomplain ::env($name)
}

# FAULTS
set faults 0
proc fault {text} {
    incr ::faults
    puts "read-back: $::run: FAIL $text"
}

# Runs a command and counts every warning or error that it prints, and its own
# failure, as a fault, except lines that match one of the allowed patterns.
proc checked {command {allowed {}}} {
    set ::printed ""
    set stopped [catch {with_output_to_variable ::printed $command} result]
    puts -nonewline $::printed
    if {$stopped} {
        fault "[lindex $command 0] stopped: $result"
    }
    foreach line [split $::printed \n] {
        if {![regexp -nocase {warning|error} $line]} continue
        set known 0
        foreach pattern $allowed {
            if {[regexp $pattern $line]} {
                set known 1
            }
        }
        if {!$known} {
            fault "[lindex $command 0]: $line"
        }
    }
    return [expr {!$stopped}]
}

# Ports fall in groups by their prefix (s_axis_, lane_ and so on).
proc port_group {name} {
    regexp {^(s_axis|m_axis|[a-z]+)} $name -> group
    return $group
}

proc file_text {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

# The kit's libraries of one corner. The kit has two issues of the RVT FF
# simple cells, and the one of the other groups is taken, as in the flow.
proc kit_libraries {corner} {
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend files [lindex [lsort [glob $::liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
        }
    }
    return $files
}

set ports [netlist_ports $folder/$level.v]
if {![llength $ports]} {
    fault "no ports in the header of $folder/$level.v"
}

if {$part eq "views"} {

    # VIEWS IN THE PLACER
    # The LEF serves every corner, so its shapes are judged in the slow session.
    checked [list read_lef $tech_lef]
    checked [list read_lef $folder/$level.lef]
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        fault "$level.lef holds no macro $level"
    } elseif {$role eq "slow"} {
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        if {[$master getType] ne "BLOCK" || $width <= 0 || $height <= 0} {
            fault "$level.lef: class [$master getType], size $width x $height um"
        }
        puts [format "read-back: %s: outline %.3f x %.3f um" $level $width $height]

        # Every pin shape must lie on the outline's edge or inside it, and every
        # signal pin must reach an edge.
        set sides {}
        set supplies {}
        set lef_pins {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set layers {}
            set edges {}
            set outside {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [[$box getTechLayer] getName]
                    lappend layers $layer
                    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }] x0 y0 x1 y1
                    set beyond [expr {max(-$x0, -$y0, $x1 - $width, $y1 - $height)}]
                    if {$beyond > 0} {
                        lappend outside $layer $beyond
                    }
                    if {$x0 <= 0} { lappend edges west }
                    if {$x1 >= $width} { lappend edges east }
                    if {$y0 <= 0} { lappend edges south }
                    if {$y1 >= $height} { lappend edges north }
                }
            }
            if {[llength $outside]} {
                set distances [lmap {layer beyond} $outside { set beyond }]
                set outside_layers [lsort -unique [lmap {layer beyond} $outside { set layer }]]
                fault [format "%s.lef: %d shapes of %s on %s reach up to %.3f um outside the outline" \
                    $level [llength $distances] $name [join $outside_layers {, }] [tcl::mathfunc::max {*}$distances]]
            }
            set layers [lsort -unique $layers]
            if {![llength $layers]} {
                fault "$level.lef: $name has no shape"
            }
            set type [$mterm getSigType]
            if {$type in {POWER GROUND}} {
                dict lappend supplies $name $type
                puts "read-back: $level: $name ($type) on [join $layers {, }], [llength [$mterm getMPins]] ports"
                continue
            }
            set edges [lsort -unique $edges]
            if {[llength $edges] != 1} {
                fault "$level.lef: $name reaches the edges {$edges}"
            }
            set key "[lindex $edges 0] [join $layers +]"
            set group [port_group $name]
            if {[dict exists $sides $key $group]} {
                dict set sides $key $group [expr {[dict get $sides $key $group] + 1}]
            } else {
                dict set sides $key $group 1
            }
            dict set lef_pins $name [$mterm getIoType]
        }
        dict for {side groups} $sides {
            set total [tcl::mathop::+ {*}[dict values $groups]]
            set counts [join [lmap {group count} $groups { format "%s %d" $group $count }] {, }]
            puts "read-back: $level: $total signal pins on the $side ($counts)"
        }
        set names [lmap port $ports { lindex $port 1 }]
        foreach name [dict keys $lef_pins] {
            if {$name ni $names} {
                fault "$level.lef: pin $name is no port of the netlist"
            }
        }
        foreach {net type} {VDD POWER VSS GROUND} {
            if {![dict exists $supplies $net] || [dict get $supplies $net] ne $type} {
                fault "$level.lef: no $type pin $net"
            }
        }
    }

    # VIEWS IN THE TIMER
    set liberty $folder/${level}_$role.lib
    checked [list read_liberty $liberty]
    set cell [get_lib_cells -quiet ${level}_$role/$level]
    set text [file_text $liberty]
    set kit_text [file_text [lindex [glob $liberty_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_*.lib] 0]]
    foreach key {nom_voltage nom_temperature} {
        regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> view_value
        regexp "$key\\s*:\\s*(\[-0-9.\]+)" $kit_text -> kit_value
        if {![info exists view_value] || ![info exists kit_value] || $view_value != $kit_value} {
            fault "${level}_$role.lib: $key does not match the kit's $corner libraries"
        }
        unset -nocomplain view_value kit_value
    }
    foreach net {VDD VSS} {
        if {![regexp "pg_pin\\(\"$net\"\\)" $text]} {
            fault "${level}_$role.lib: no pg_pin $net"
        }
    }
    if {$cell eq ""} {
        fault "${level}_$role.lib holds no cell ${level}_$role/$level"
    } else {
        set roles {}
        foreach arc_set [$cell timing_arc_sets] {
            dict lappend roles [[$arc_set to] name] "[[$arc_set from] name]:[$arc_set role]"
        }
        set lib_pins [lmap pin [get_lib_pins -quiet ${level}_$role/$level/*] { get_name $pin }]
        foreach port $ports {
            lassign $port direction name
            if {$name ni $lib_pins} {
                fault "${level}_$role.lib: no pin $name"
                continue
            }
            set have [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
            if {$name eq "clk"} {
                set needed {{clk:min clock tree path} {clk:max clock tree path}}
            } elseif {$direction eq "input"} {
                set needed {clk:setup clk:hold}
            } else {
                set needed {{clk:Reg Clk to Q}}
            }
            foreach arc $needed {
                if {$arc ni $have} {
                    fault "${level}_$role.lib: $name has no arc [string map {: { }} $arc]"
                }
            }
        }
        set names [lmap port $ports { lindex $port 1 }]
        foreach pin $lib_pins {
            if {$pin ni $names} {
                fault "${level}_$role.lib: pin $pin is no port of the netlist"
            }
        }

        # Insertion delay from the clock pin to the registers, at a sharp edge
        # on the pin.
        foreach side {min max} {
            set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+)}]
            if {[regexp $pattern $text -> delay]} {
                dict set insertion $side $delay
            } else {
                fault "${level}_$role.lib: no $side clock tree path table"
            }
        }
        if {[info exists insertion]} {
            puts "read-back: $level $role: clock tree path [dict get $insertion min] to [dict get $insertion max] ps (rise, sharp edge)"
        }
    }

    # NETLIST AGAINST THE VIEWS
    set harness $handoff/logs/${level}_${role}_harness.v
    write_harness $level $ports $harness
    checked [list read_verilog $harness]
    if {[checked [list link_design ${level}_harness]]} {
        set inst [[ord::get_db_block] findInst u_view]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $level} {
            fault "the harness does not place $level"
        } else {
            foreach port $ports {
                lassign $port direction name
                set iterm [$inst findITerm $name]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                    fault "$level.lef: $name is not wired in the harness"
                } elseif {[string tolower [[$iterm getMTerm] getIoType]] ne $direction} {
                    fault "$level.lef: $name is [[$iterm getMTerm] getIoType], the netlist has $direction"
                }
            }
        }

        # Every input must meet a check and every output a clock arc, so no
        # endpoint stays untimed.
        create_clock -name clk -period 800 [get_ports clk]
        set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
        set_output_delay 0 -clock clk [all_outputs]
        checked {check_setup -verbose}
    }

} else {

    # LIBRARIES AND LAYOUT VIEWS OF THE CELLS
    set mode $part
    checked [list read_lef $tech_lef]
    foreach lef $cell_lefs {
        checked [list read_lef $lef]
    }
    foreach library [kit_libraries $corner] {
        checked [list read_liberty $library]
    }
    if {$level eq "aps_slice"} {
        foreach memory $memories {
            checked [list read_lef $platform_dir/lef/$memory.lef]
            checked [list read_liberty $liberty_dir/$memory.lib]
        }
    } else {
        checked [list read_lef $handoff/aps_slice/aps_slice.lef]
        checked [list read_liberty $handoff/aps_slice/aps_slice_$role.lib]
    }

    # NETLIST
    # Fill, decap and tap cells have no timing view.
    checked [list read_verilog $folder/$level.v]
    if {![checked [list link_design $level] {{ORD-2011\] LEF master (DECAP|FILLER|TAPCELL)\w* has no liberty cell}}]} {
        puts "read-back: $run: FAIL ($faults faults)"
        exit 1
    }
    set names [lsort [lmap port $ports { lindex $port 1 }]]
    set linked [lsort [lmap port [get_ports *] { get_name $port }]]
    if {$names ne $linked} {
        fault "$level.v: the linked ports differ from the header"
    }

    # CONSTRAINTS OF ONE MODE
    # The file must stand alone: no variable, no sourced script, no helper of
    # the flow, and the clock and scan enable of its own mode.
    set sdc $folder/${level}_$mode.sdc
    set text [file_text $sdc]
    foreach pattern {{\msource\M} {env\(} {\$::} {SIGNOFF} {SDC_NO_DRIVERS} {(at_mean_arrival|mean_clock_arrival)}} {
        if {[regexp -line "^\[^#\]*$pattern" $text line]} {
            fault "${level}_$mode.sdc depends on its surroundings: $line"
        }
    }
    set expected [dict get {func {800 0} shift {5000 1}} $mode]
    if {![regexp {create_clock -name clk -period ([0-9.]+)} $text -> period] || $period != [lindex $expected 0]} {
        fault "${level}_$mode.sdc: clk is not [lindex $expected 0] ps"
    }
    if {![regexp {set_case_analysis ([01]) \[get_ports \{scan_en\}\]} $text -> value] || $value != [lindex $expected 1]} {
        fault "${level}_$mode.sdc: scan_en is not held at [lindex $expected 1]"
    }
    checked [list read_sdc $sdc]

    # PARASITICS
    # Read after the constraints, so that the output loads are timed. An unused
    # output, on no net or on a net without loads, has nothing to annotate.
    checked [list read_spef $folder/${level}_$role.spef]
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    puts -nonewline $annotation
    set missing 0
    foreach line [split $annotation \n] {
        if {[regexp {^\s+(\S+/\S+)\s*$} $line -> pin_name]} {
            set pin [sta::find_pin $pin_name]
            if {$pin eq "" || $pin eq "NULL"} {
                incr missing
            } elseif {[$pin net] ne "NULL" && [llength [sta::net_load_pins [$pin net]]]} {
                incr missing
            }
        }
    }
    regexp {Found (\d+) partially} $annotation -> partial
    if {$missing || ![info exists partial] || $partial} {
        fault "${level}_$role.spef: $missing drivers on nets without parasitics, [expr {[info exists partial] ? $partial : {?}}] in part"
    }

    # TIMING
    # The timer warns that the constant on the slices' scan_en pins reaches
    # into their views. Those views carry the arcs of both modes, so nothing
    # inside them is lost.
    checked {check_setup -verbose} {{STA-3793\].*u_slice_\d+/scan_en}}
    puts [format "read-back: %s: worst setup slack %.1f ps, worst hold slack %.1f ps" \
        $run [worst_slack -max] [worst_slack -min]]

    # PORT MARGINS
    # The slack of the paths through each group of ports, under the budgets
    # that the SDC gives them. A port held by case analysis has none.
    set groups {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name eq "clk"} continue
        dict lappend groups "[port_group $name] [get_property $port direction]" $port
    }
    dict for {key members} $groups {
        lassign $key group direction
        set through [expr {$direction eq "input" ? "-from" : "-to"}]
        set slacks {}
        foreach side {max min} {
            set ends [find_timing_paths $through $members -path_delay $side -group_path_count 1]
            if {![llength $ends]} {
                lappend slacks "none"
                continue
            }
            set end [lindex $ends 0]
            set port [get_full_name [expr {$direction eq "input" ? [$end startpoint] : [$end pin]}]]
            lappend slacks [format "%.1f ps at %s" [sta::time_sta_ui [$end slack]] $port]
        }
        puts "read-back: $run: $group ${direction}s: setup slack [lindex $slacks 0], hold slack [lindex $slacks 1]"
    }
}

if {$faults} {
    puts "read-back: $run: FAIL ($faults faults)"
    exit 1
}
puts "read-back: $run: ok"
