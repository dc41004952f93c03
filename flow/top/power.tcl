source flow/top/config.tcl
set_thread_count $thread_count
if {[info exists ::env(TOP_ABSTRACT)]} {
    set abstract $::env(TOP_ABSTRACT)
}
set supply 0.7

# STEPS
# The drop is solved in a session of its own that reads no Liberty and takes
# the cell powers of the first (POWER_STEP=drop), as the drop is judged. The
# layout tool's own solver read about 40% less than sign-off's on the same
# grid, powers and feed points, most of it in the slices' M6 pins, so both
# steps run in OpenROAD from the DEF. On a floorplan (POWER_STAGE=floorplan)
# only the slices draw power.
set step powers
if {[info exists ::env(POWER_STEP)]} {
    set step $::env(POWER_STEP)
}
set stage final
if {[info exists ::env(POWER_STAGE)]} {
    set stage $::env(POWER_STAGE)
}
if {$step ni {powers drop} || $stage ni {final floorplan}} {
    error "power: POWER_STEP $step and POWER_STAGE $stage, not powers or drop and final or floorplan"
}
set power_table $build/power_instances.tcl
set slice_power_file $slice_build/power.txt
if {[info exists ::env(SLICE_POWER_FILE)]} {
    set slice_power_file $::env(SLICE_POWER_FILE)
}
set feeds_file signoff/${level}_feeds.toml
if {[info exists ::env(FEEDS_FILE)]} {
    set feeds_file $::env(FEEDS_FILE)
}

# FEED POINTS
# Each point of the generated feed table is a source of the pad's 1.6 um on
# its M9 strap.
if {$step eq "drop"} {
    set file [open $feeds_file]
    set feeds [read $file]
    close $file
    foreach net {VDD VSS} {
        if {![regexp "sources.$net = \\\[(\[^=\]*)\n\\\]" $feeds -> points]} {
            error "power: no sources.$net in $feeds_file"
        }
        set volts [expr {$net eq "VDD" ? $supply : 0.0}]
        set file [open $build/feeds_$net.txt w]
        set count 0
        foreach {-> layer x y} [regexp -all -inline {\["(M9)", ([0-9.]+), ([0-9.]+)\]} $points] {
            puts $file "$x, $y, 1.6, $volts"
            incr count
        }
        close $file
        if {!$count} {
            error "power: no M9 points for $net in $feeds_file"
        }
        puts "power: $net fed at $count points"
    }
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $abstract/aps_slice.lef
read_def $build/$stage.def
set block [ord::get_db_block]

if {$step eq "powers"} {
    # LIBRARIES AND PARASITICS
    # Typical corner, func mode.
    foreach lib [corner_libs TT] {
        read_liberty $lib
    }
    read_liberty $abstract/aps_slice_typical.lib
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    read_spef $build/final.spef

    # WORKLOAD ACTIVITY
    # The workload run of the routed netlist, with the slices as RTL.
    read_saif -scope aps_tb/dut $build/workload.saif

    # CELL POWERS
    set scene [sta::cmd_scene]
    set table [open $power_table w]
    set total 0.0
    foreach cell [get_cells *] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set watts [lindex [sta::instance_power $cell $scene] 3]
        if {$watts > 0.0} {
            puts $table [list set_pdnsim_inst_power -inst [$inst getName] -power $watts]
        }
        set total [expr {$total + $watts}]
    }
    close $table
    puts [format "power: top cells %.2f mW" [expr {$total * 1e3}]]
}

if {$step eq "drop"} {
    # RESISTANCE
    # The wire values of the platform at each layer's minimum width, per
    # square, and per cut for the vias. The platform has none for M8, M9 and
    # V9, which take the values of M7 and V8, as at sign-off.
    set tech [ord::get_db_tech]
    foreach {layer ohms} {
        M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
        V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
    } {
        [$tech findLayer $layer] setResistance $ohms
    }

    # POWERS
    # Each slice draws the power of the slice's own estimate, with its memories.
    set file [open $slice_power_file]
    set slice_mw [string trim [read $file]]
    close $file
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw * 1e-3}]
            lappend slices [$inst getName]
        }
    }
    puts [format "power: %d slices at %.2f mW" [llength $slices] $slice_mw]
    if {$stage eq "final"} {
        source $power_table
    }
    set_pdnsim_net_voltage -net VDD -voltage $supply
    set_pdnsim_net_voltage -net VSS -voltage 0

    # STATIC DROP
    foreach net {VDD VSS} {
        analyze_power_grid -net $net -vsrc $build/feeds_$net.txt -voltage_file $build/drop_$net.csv
        set worst {0.0 {}}
        set worst_slice {0.0 {}}
        set file [open $build/drop_$net.csv]
        gets $file
        while {[gets $file line] >= 0} {
            lassign [split $line ,] inst terminal layer x y volts
            set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
            if {$drop > [lindex $worst 0]} {
                set worst [list $drop "$inst ($x, $y)"]
            }
            if {$inst in $slices && $drop > [lindex $worst_slice 0]} {
                set worst_slice [list $drop "$inst ($x, $y)"]
            }
        }
        close $file
        foreach {label result} [list drop $worst "drop at the slices" $worst_slice] {
            lassign $result drop place
            puts [format "power: %s %s %.3f%% (%.2f mV) at %s" \
                $net $label [expr {$drop / $supply * 100}] [expr {$drop * 1e3}] $place]
        }
    }
}
