# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform/lib/NLDM
set lef_dir $platform/lef
set level aps_slice
if {[info exists ::env(SLICE_LEVEL)]} {
    set level $::env(SLICE_LEVEL)
}
set build build/$level
set design aps_slice
set sdc_file constraints/aps_slice.sdc
set thread_count 8

# LIBRARIES
# Slow corner only. LVT comes first, since the first library sets the units (ps, fF). The
# memories come last because their views are in ns and pF, and have no other corner.
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_32x46}
set liberty_files {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend liberty_files {*}[glob $liberty_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro $macro_masters {
    lappend liberty_files $liberty_dir/$macro.lib
}
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    lappend lef_files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    lappend lef_files $lef_dir/$macro.lef
}

# CELL CHOICE
# Every flip-flop must have a scan twin of the same drive and Vt (DFFHQNx* to SDFHx*), and the
# flip-flops stay LVT, so the other sequential cells are barred. Scan flip-flops come in by the
# swap. The weakest cells are barred as in the platform, for pin access.
set dont_use_cells {
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
    DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
    *x1p*_ASAP7* *xp*_ASAP7*
}
set slvt_share_limit 25

# FLOORPLAN
# The outline, the memories' places, the pin plan and the chain order are the level's own.
set site asap7sc7p5t
set core_margin 1.08
source flow/slice/levels/$level.tcl

# MACROS
# The halo is cut out of the rows, and the grid keeps its rails out of it too.
set macro_halo 2.16

# PINS
# Ports on a south or north edge are on M5, on an east or west edge on M4.
set pin_layer [dict get {bottom M5 top M5 left M4 right M4} $pin_edge]

# TAPS AND GRID
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 14
set supply_pin_layer M6

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# PLACEMENT
set place_density 0.60

# SPARE CELLS
# Four by four clusters over the core, each with one tie cell for its 19 inputs.
set spare_columns 4
set spare_rows 4
set spare_mix {
    INVx1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1 AO21x1_ASAP7_75t_L 1
    OA21x2_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 2
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_fanout 24
set spare_reach 20

# CORNERS
# From the clock tree on, repair sees the slow and the fast corner together. The kit has two
# issues of the RVT FF simple cells, and the older one, as in the other groups, is taken.
set corners {slow SS fast FF}

proc corner_liberty_files {corner} {
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob $::liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
            lappend files [lindex $found 0]
        }
    }
    foreach macro $::macro_masters {
        lappend files $::liberty_dir/$macro.lib
    }
    return $files
}

# CLOCK TREE
# Sign-off allows 60 ps of slew at the clock pins at the typical corner, and the port registers
# 44 ps (5% of the period) about the mean arrival. The tree is built to the 60 ps at SS, which
# reads about 46 ps at the typical corner. Built to 48 ps at SS, it took 36 more buffers, 16 ps
# more insertion and 0.13 mW more at the workload.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set clock_slew_aim 60

# REPAIR
# The setup and hold margins of the repair and of the power recovery are the level's own.
foreach setting {setup_margin hold_margin recover_setup_margin recover_hold_margin view_min_period} {
    if {![info exists $setting]} {
        error "flow/slice/levels/$level.tcl sets no $setting"
    }
}

# At the default price of area the repair stopped short of release 3.0's margin with half the
# core's row area free, so 1% of the period is worth 20% of area in every repair.
set area_per_period 20

# FILL
# The placer fills each gap with cells of its neighbours' Vt, so every flavour's set is given.
set fill_cells {}
foreach vt {L R SL} {
    foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${fill}_ASAP7_75t_$vt
    }
}

# STAGES
proc read_libraries {} {
    foreach file $::liberty_files {
        read_liberty $file
    }
}

proc read_corner_libraries {} {
    define_corners {*}[dict keys $::corners]
    dict for {name corner} $::corners {
        foreach file [corner_liberty_files $corner] {
            read_liberty -corner $name $file
        }
    }
}

# A constraint that matches nothing only warns in the timer, so the flow stops on any warning.
# Behind the tree the SDC times the design to find the mean clock arrival, which links the fast
# library, whose XOR and XNOR cells lack some arcs (STA-1122). Those warnings are the kit's.
proc read_constraints {} {
    with_output_to_variable messages { read_sdc $::sdc_file }
    puts -nonewline $messages
    set faults [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR}]
    set faults [lsearch -all -inline -not $faults {*STA-1122*}]
    if {[llength $faults]} {
        error "$::sdc_file does not read cleanly: [lindex $faults 0]"
    }
}

proc open_stage {previous {libraries slow}} {
    set_thread_count $::thread_count
    if {$libraries eq "corners"} {
        read_corner_libraries
    } else {
        read_libraries
    }
    read_db $::build/$previous.odb
    read_constraints
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    write_verilog $::build/$name.v
}

# CHECKS
# Unconstrained endpoints, ports without a delay and unclocked registers stop the flow.
proc check_constraints {} {
    with_output_to_variable gaps { check_setup -verbose }
    if {$gaps ne ""} {
        puts -nonewline $gaps
        error "the constraints leave gaps"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            error "[$inst getName] is not fixed in place"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "[$inst getName] lies outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "[$inst getName] overlaps $other"
            }
        }
        lappend boxes [$inst getName] $box
    }
}

# The grid must join every shape and memory pin, and every cell must sit on both supply nets.
proc check_supplies {} {
    foreach net {VDD VSS} {
        check_power_grid -net $net -floorplanning
    }
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
}

# REPORTS
proc report_corner_slacks {} {
    dict for {name corner} $::corners {
        foreach side {max min} {
            puts "worst [dict get {max setup min hold} $side] slack at $name"
            report_checks -path_delay $side -scene $name -format slack_only -digits 1
        }
    }
}

# Registers whose data comes from an input port, or whose output goes to one, through at most
# the port buffer, an inverter and hold buffers.
proc port_registers {} {
    set registers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} continue
        lappend registers {*}[port_register_search $net [$bterm getIoType] 6]
    }
    return [lsort -unique $registers]
}

proc port_register_search {net direction depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set inward [expr {$direction eq "INPUT" && [$iterm isInputSignal]}]
        set outward [expr {$direction eq "OUTPUT" && [$iterm isOutputSignal]}]
        if {!$inward && !$outward} continue
        if {[string match SDFH* $master]} {
            if {[[$iterm getMTerm] getName] in {D SI QN}} {
                lappend found [$inst getName]
            }
        } elseif {$depth > 1 && [regexp {^(BUF|INV|HB)} $master]} {
            set next [expr {$inward ? [$inst findITerm Y] : [$inst findITerm A]}]
            if {[$next getNet] ne "NULL"} {
                lappend found {*}[port_register_search [$next getNet] $direction [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

# The spread of the port registers' clock arrival about the mean of all registers, at each corner.
proc report_port_clock_spread {} {
    set ports [port_registers]
    set worst 0.0
    dict for {corner pins} [::clock_arrival::sinks clk] {
        set mean [::clock_arrival::mean $pins]
        set spread 0.0
        dict for {pin time} $pins {
            if {[[sta::sta_to_db_inst [$pin instance]] getName] in $ports} {
                set spread [expr {max($spread, abs($time - $mean))}]
            }
        }
        set worst [expr {max($worst, $spread)}]
        puts [format "port registers at %s: %d, mean clock arrival %.1f, farthest %.1f from it" \
            $corner [llength $ports] $mean $spread]
    }
    return $worst
}
