source flow/top/config.tcl
source flow/handoff/harness.tcl

set handoff $::env(COMPARE_DIR)
set side $::env(COMPARE_SIDE)
set role $::env(COMPARE_CORNER)
set corner [dict get $corners $role]
set results $handoff/compare/view_$role.txt

# PORTS
# A few bits of each interface, and a scan chain of the top and of slice 0.
set inputs {s_axis_tdata[0] s_axis_tdata[255] s_axis_tvalid s_axis_tlast s_axis_tuser[1]
    m_axis_tready rst_n scan_en scan_in[0] scan_in[4]}
set outputs {s_axis_tready m_axis_tdata[0] m_axis_tdata[255] m_axis_tvalid m_axis_tlast
    m_axis_tuser[0] status_corr_valid status_error[0] scan_out[0] scan_out[4]}
set period 800

# LIBRARIES OF ONE CORNER
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
if {$side eq "view"} {
    read_liberty $handoff/aps/aps_$role.lib
    set harness $handoff/logs/aps_${role}_compare.v
    write_harness aps [netlist_ports $handoff/aps/aps.v] $harness
    read_verilog $harness
    link_design aps_harness
} else {
    foreach memory $memories {
        read_liberty $platform_dir/lib/NLDM/$memory.lib
    }
    read_verilog $handoff/aps_slice/aps_slice.v
    read_verilog $handoff/aps/aps.v
    link_design aps
}

# CONSTRAINTS
# Every port is timed from the edge at the clock pin, with no uncertainty, the
# project's loads and no drivers, as the view was written. The derates are the
# project's: the view's checks already hold them, and its arcs take them here
# as the flat cells do.
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 10 [all_outputs]

# PARASITICS
if {$side eq "flat"} {
    read_spef $handoff/aps/aps_$role.spef
    foreach slice [lsort [lmap cell [get_cells -filter "ref_name == aps_slice" *] { get_full_name $cell }]] {
        read_spef -path $slice $handoff/aps_slice/aps_slice_$role.spef
    }
}

# FIGURES
# Setup and hold are what the input needs about the clock edge at the clk pin,
# clock to output the arrival at the output pin, the latest at the slow corner
# and the earliest at the fast one.
proc port_figures {} {
    set figures {}
    set side [expr {$::role eq "slow" ? "max" : "min"}]
    foreach port $::inputs {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1]
        set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
        if {$side eq "max"} {
            dict set figures $port setup [expr {$::period - $slack}]
        } else {
            dict set figures $port hold [expr {-$slack}]
        }
    }
    foreach port $::outputs {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
        dict set figures $port "clock to output $side" [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
    }
    return $figures
}

if {$side eq "view"} {
    set arcs [port_figures]
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set timed [port_figures]

# RESULTS
if {$side eq "view"} {
    file mkdir [file dirname $results]
    set stream [open $results w]
    dict for {port figures} $timed {
        dict for {quantity value} $figures {
            puts $stream [list $port $quantity [dict get $arcs $port $quantity] $value]
        }
    }
    close $stream
    puts "compare: $role: view figures in $results"
} else {
    set stream [open $results]
    set view_lines [split [string trim [read $stream]] \n]
    close $stream
    puts [format "compare: %-6s %-18s %-22s %8s %8s %8s %8s" corner port quantity arc view flat flat-view]
    foreach line $view_lines {
        lassign $line port quantity arc view
        set flat [dict get $timed $port $quantity]
        puts [format "compare: %-6s %-18s %-22s %8.1f %8.1f %8.1f %8.1f" $role $port $quantity $arc $view $flat [expr {$flat - $view}]]
    }
}
