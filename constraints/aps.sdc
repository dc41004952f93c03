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
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# The range compressor is adjacent and the azimuth processor is across the die.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max 355
set output_max 445

# input stream
set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser* m_axis_tready}]
set_input_delay {*}$outside -max $input_max $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs

# output stream
set stream_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser* s_axis_tready}]
set_output_delay {*}$outside -max $output_max $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# status
set status_outputs [get_ports {status_*}]
set_output_delay {*}$outside -max $output_max $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# reset and scan
set test_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max $input_max $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

if {$mode eq "func"} {
    # scan_in reaches only the SI pins of scan flip-flops, which scan_en low deselects, so its
    # setup is not timed in this mode. The equivalence proofs of both levels hold scan_en at 0
    # against RTL that never reads scan_in. Its hold stays timed, as in shift.
    set_false_path -setup -from [get_ports scan_in*]
}

set test_outputs [get_ports {scan_out*}]
set_output_delay {*}$outside -max $output_max $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their delays take 10% each way. They stand inside
# the slices, and only a flat timing run loads their views at this level.
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_32x46} {
    set macro_cells [get_lib_cells -quiet */$macro]
    if {[llength $macro_cells]} {
        set_timing_derate -cell_delay -early 0.90 $macro_cells
        set_timing_derate -cell_delay -late 1.10 $macro_cells
    }
}
