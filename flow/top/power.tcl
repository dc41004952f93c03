source flow/top/config.tcl
set_thread_count $thread_count

# LIBRARIES, LAYOUT AND ACTIVITY
# The drop is judged at the typical corner, in the func mode, with the
# timer's default activity, so the figure is an estimate of the sign-off one.
foreach lib [corner_libs TT] {
    read_liberty $lib
}
read_liberty $abstract/aps_slice_typical.lib
read_db $build/final.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $build/final.spef

# UPPER LAYERS
# The platform gives M8 and M9 no resistance, which stops the analysis. They
# take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SLICES
# Each slice draws the power of its own sign-off run.
set slice_power 30.62e-3
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $slice_power
    }
}

# BUMPS
# The feed points of the sign-off configuration: each net's bumps on every
# fourth M9 strap of that net (43.2 um), in twelve rows 21.6 um apart, VSS on
# three rows over each row of slices and VDD on the others, five points a
# bump along its strap.
proc bump_file {net path} {
    set file [open $path w]
    set first_x [expr {$net eq "VDD" ? 8.6 : 27.0}]
    set volts [expr {$net eq "VDD" ? 0.7 : 0.0}]
    for {set column 0} {$column < 11} {incr column} {
        set x [expr {$first_x + 43.2 * $column}]
        for {set row 0} {$row < 12} {incr row} {
            set ground_row [expr {$row < 6 ? $row % 2 == 0 : $row % 2 == 1}]
            if {$ground_row != ($net eq "VSS")} {
                continue
            }
            set y [expr {11.34 + 21.6 * $row}]
            foreach offset {-8 -4 0 4 8} {
                puts $file [format "%.2f, %.2f, 1.6, %s" $x [expr {$y + $offset}] $volts]
            }
        }
    }
    close $file
}

foreach net {VDD VSS} {
    bump_file $net $build/bumps_$net.txt
    analyze_power_grid -net $net -vsrc $build/bumps_$net.txt -voltage_file $build/drop_$net.csv
}
