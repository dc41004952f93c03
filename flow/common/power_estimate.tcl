# LEVEL AND INPUTS
# Typical corner alone, as sign-off prices power. The activity file is one of sign-off's own
# runs, which sets ::so::activity and applies it to the pins that it names.
set module $::env(ESTIMATE_LEVEL)
if {$module eq "aps"} {
    source flow/top/config.tcl
    set lefs [list $tech_lef {*}$cell_lefs $abstract/aps_slice.lef]
    set libraries [list {*}[corner_libs TT] $abstract/aps_slice_typical.lib]
} elseif {$module eq "aps_slice"} {
    source flow/slice/config.tcl
    set lefs $lef_files
    set libraries [corner_liberty_files TT]
} else {
    error "estimate: ESTIMATE_LEVEL is $module, not aps_slice or aps"
}
set def $build/final.def
if {[info exists ::env(ESTIMATE_DEF)]} {
    set def $::env(ESTIMATE_DEF)
}
set spef $build/final.spef
if {[info exists ::env(ESTIMATE_SPEF)]} {
    set spef $::env(ESTIMATE_SPEF)
}
set activity $::env(ESTIMATE_ACTIVITY)
set changes ""
if {[info exists ::env(ESTIMATE_CHANGES)]} {
    set changes $::env(ESTIMATE_CHANGES)
}
foreach file [concat $lefs $libraries [list $def $spef $activity] $changes] {
    if {![file exists $file]} {
        error "estimate: $file is missing"
    }
}

# LAYOUT, VIEWS AND WIRES
foreach lef $lefs {
    read_lef $lef
}
read_def $def

# The timer takes the outputs of a memory or a slice for a register's and keeps no activity on
# their loads, so those views are read from copies whose clock-to-output arcs are combinational.
file mkdir $build/estimate
foreach file $libraries {
    set name [file rootname [file tail $file]]
    if {[regexp {^(fake|aps_slice)} $name]} {
        set input [open $file]
        set text [read $input]
        close $input
        if {![regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text]} {
            error "estimate: $file has no clock-to-output arc"
        }
        set file $build/estimate/$name.lib
        set output [open $file w]
        puts -nonewline $output $text
        close $output
    }
    read_liberty $file
}
read_spef $spef
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ACTIVITY
# A pin that the file does not name falls back to the tool's default rate, so they are counted.
namespace eval ::so {}
source $activity
set pins 0
set missing 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            incr missing
        }
    }
}
puts [format "estimate: %d of %d pins have no activity in %s" $missing $pins $activity]

# POWER BY GROUP
# Cells are every leaf but the memories and the slices; watts come back as internal, switching,
# leakage and total.
proc group_power {} {
    set sums {}
    foreach group {cells memories slices} {
        dict set sums $group {0.0 0.0 0.0 0.0}
    }
    set scene [sta::cmd_scene]
    foreach inst [sta::network_leaf_instances] {
        set cell [get_property $inst ref_name]
        if {[string match fake* $cell]} {
            set group memories
        } elseif {$cell eq "aps_slice"} {
            set group slices
        } else {
            set group cells
        }
        set parts [sta::instance_power $inst $scene]
        dict set sums $group [lmap sum [dict get $sums $group] part $parts { expr {$sum + $part} }]
    }
    return $sums
}

proc report_group_power {label sums} {
    dict for {group parts} $sums {
        lassign $parts internal switching leakage total
        if {$total == 0.0 && $group ne "cells"} continue
        puts [format "estimate: %s: %s %.3f mW (internal %.3f, switching %.3f, leakage %.4f)" $label $group \
            [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
    }
}

set after [group_power]
report_group_power layout $after

# BEFORE THE RECOVERY
# The recovered cells go back to their former masters on the same wires, so that the difference
# is that of the recovery alone. A cell that a later step removed is counted and left out.
if {$changes ne ""} {
    set file [open $changes]
    set count 0
    set gone 0
    while {[gets $file line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign [split $line \t] name former present
        set inst [sta::find_instance $name]
        if {$inst eq "NULL"} {
            incr gone
            continue
        }
        if {[get_property $inst ref_name] ne $present} {
            error "estimate: $name is [get_property $inst ref_name], not $present as $changes says"
        }
        replace_cell $inst [lindex [get_lib_cells */$former] 0]
        incr count
    }
    close $file
    if {$gone} {
        puts "estimate: $gone cells of $changes are no longer in $def"
    }
    set before [group_power]
    report_group_power "before the recovery" $before
    set saved [lmap was [dict get $before cells] now [dict get $after cells] { expr {($was - $now) * 1e3} }]
    puts [format "estimate: recovery of %d cells saves %.3f mW of the cells' %.3f mW (leakage %.4f of %.4f)" \
        $count [lindex $saved 3] [expr {[lindex [dict get $before cells] 3] * 1e3}] \
        [lindex $saved 2] [expr {[lindex [dict get $before cells] 2] * 1e3}]]
}
