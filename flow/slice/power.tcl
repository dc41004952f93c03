source flow/slice/config.tcl
if {[info exists ::env(SLICE_BUILD)]} {
    set build $::env(SLICE_BUILD)
}
set supply 0.7

# The memories' Liberty views change how the drop solver spreads a memory's
# current over its pins, so the drop is solved in a second session that
# reads no Liberty and takes the powers of the first (POWER_STEP=drop).
set step powers
if {[info exists ::env(POWER_STEP)]} {
    set step $::env(POWER_STEP)
}
if {$step ni {powers drop}} {
    error "power: POWER_STEP is $step, not powers or drop"
}
set power_table $build/power_instances.tcl

foreach lef $lef_files {
    read_lef $lef
}
read_def $build/final.def

if {$step eq "powers"} {
    # LIBRARIES AND PARASITICS
    # Typical corner, func mode, as the drop is judged.
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [lindex [lsort [glob $liberty_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
        }
    }
    foreach macro $macro_masters {
        read_liberty $liberty_dir/$macro.lib
    }
    set ::env(SIGNOFF_MODE) func
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    read_spef $build/final.spef

    # WORKLOAD ACTIVITY
    # The workload run of the top with every slice as its routed netlist.
    # Slice 0 stands for all eight.
    read_saif -scope aps_tb/dut/u_slice_0 $build/workload.saif

    # MEMORIES
    # Each memory draws its Liberty power at the workload's activity and, on
    # top of it, the power at full rate that the specification gives.
    set memory_mw {fakeram_256x64 1.2 fakeram_256x128 2.0 fakeregfile_32x46 0.4}
    set scene [sta::cmd_scene]
    set table [open $power_table w]
    set total 0.0
    set added 0.0
    foreach cell [get_cells *] {
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        set watts [lindex [sta::instance_power $cell $scene] 3]
        if {[dict exists $memory_mw $master]} {
            set extra [expr {[dict get $memory_mw $master] * 1e-3}]
            set watts [expr {$watts + $extra}]
            set added [expr {$added + $extra}]
            puts [format "power: %s (%s) %.2f mW" [$inst getName] $master [expr {$watts * 1e3}]]
        }
        if {$watts > 0.0} {
            puts $table [list set_pdnsim_inst_power -inst [$inst getName] -power $watts]
        }
        set total [expr {$total + $watts}]
    }
    close $table
    if {$added == 0.0} {
        error "power: no memories found"
    }
    puts [format "power: slice %.2f mW, %.2f mW of it for the memories at full rate" \
        [expr {$total * 1e3}] [expr {$added * 1e3}]]
    set file [open $build/power.txt w]
    puts $file [format "%.6f" [expr {$total * 1e3}]]
    close $file
}

if {$step eq "drop"} {
    # RESISTANCE
    # The wire values of the platform at each layer's minimum width, per
    # square, and per cut for the vias.
    set tech [ord::get_db_tech]
    foreach {layer ohms} {
        M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380
        V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8
    } {
        [$tech findLayer $layer] setResistance $ohms
    }

    # STATIC DROP
    # The slice is fed over its M6 supply pins, as a hardened block is judged.
    source $power_table
    set_pdnsim_net_voltage -net VDD -voltage $supply
    set_pdnsim_net_voltage -net VSS -voltage 0
    foreach net {VDD VSS} {
        analyze_power_grid -net $net -voltage_file $build/drop_$net.csv
        set worst 0.0
        set file [open $build/drop_$net.csv]
        gets $file
        while {[gets $file line] >= 0} {
            lassign [split $line ,] inst terminal layer x y volts
            set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
            if {$drop > $worst} {
                set worst $drop
                set place "$inst ($x, $y)"
            }
        }
        close $file
        puts [format "power: %s drop %.3f%% (%.2f mV) at %s" \
            $net [expr {$worst / $supply * 100}] [expr {$worst * 1e3}] $place]
    }
}
