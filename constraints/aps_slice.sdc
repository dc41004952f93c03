# MODE
# Sign-off names the mode it times. The flow names none and leaves scan_en free, so that the
# functional and the shift paths are both timed, and repaired, at the functional period.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCK
set period 800
if {$mode eq "shift"} {
    set period 5000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN ENABLE
if {$mode eq "func"} {
    # Functional mode: scan_en is low, so every flip-flop loads D and every clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode: scan_en is high, so every flip-flop loads SI and every clock gate is held open.
    set_case_analysis 1 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
# The timing views are written without drivers, because the driver on clk would add to every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port has a register beside its pin on both sides of the boundary. The top is given 300 ps
# from the edge at the registers to reach an input pin, and 300 ps from an output pin to its return
# register, which leaves the slice 473 ps of the 773 ps inside each crossing.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max 300
set output_max 300

# The minimum input delays are the earliest launch into each group at FF of the level's top,
# counted from the reference register's early arrival, less 6 ps, so that the top keeps them
# when it is rebuilt: over three tops laid out at 800 ps for release 3.0's slice, and the
# column top for the column slice. Scan inputs come straight from the top's ports, whose own
# minimum is 0.
set budget_level aps_slice
if {[info exists ::env(SLICE_LEVEL)]} {
    set budget_level $::env(SLICE_LEVEL)
}
set minimum_delays [dict get {
    aps_slice     {lane 23 pulse 24 rot 19 corr_rd 17 reset 27}
    aps_col_slice {lane 21 pulse 18 rot 18 corr_rd 18 reset 27}
} $budget_level]

# lane inputs from the launch register
set lane_inputs [get_ports {lane_*}]
set_input_delay {*}$outside -max $input_max $lane_inputs
set_input_delay {*}$outside -min [dict get $minimum_delays lane] $lane_inputs

# pulse control from the launch register
set pulse_inputs [get_ports {pulse_*}]
set_input_delay {*}$outside -max $input_max $pulse_inputs
set_input_delay {*}$outside -min [dict get $minimum_delays pulse] $pulse_inputs

# phase broadcast
set phase_inputs [get_ports {rot_*}]
set_input_delay {*}$outside -max $input_max $phase_inputs
set_input_delay {*}$outside -min [dict get $minimum_delays rot] $phase_inputs

# correlation store read
set corr_inputs [get_ports {corr_rd_*}]
set_input_delay {*}$outside -max $input_max $corr_inputs
set_input_delay {*}$outside -min [dict get $minimum_delays corr_rd] $corr_inputs

set corr_outputs [get_ports {corr_sum* corr_valid}]
set_output_delay {*}$outside -max $output_max $corr_outputs
set_output_delay {*}$outside -min 0 $corr_outputs

# presummed samples
set sample_outputs [get_ports {out_*}]
set_output_delay {*}$outside -max $output_max $sample_outputs
set_output_delay {*}$outside -min 0 $sample_outputs

# reset from the top's reset pipeline
set reset_input [get_ports rst_n]
set_input_delay {*}$outside -max $input_max $reset_input
set_input_delay {*}$outside -min [dict get $minimum_delays reset] $reset_input

# scan
set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $input_max $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

# The scan outputs run across the top to its own scan_out ports, whose 445 ps of output delay the
# func mode times too, so the top takes 620 ps of them.
set test_outputs [get_ports {scan_out*}]
set_output_delay {*}$outside -max 620 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their delays take 10% each way.
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}
