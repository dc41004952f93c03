source flow/slice/config.tcl
open_stage macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]

proc stretch {from to} {
    format "%s:%.3f-%.3f" $::pin_edge [expr {$from * $::die_width}] [expr {$to * $::die_width}]
}

# Every port is on the edge that faces the top's logic. Inputs of the bank path and the phase
# broadcast take the west part, the clock, reset and scan the middle, and the correlation read
# and the presummed samples the east part, in the order in which the top's logic runs.
set bank_inputs [get_ports {lane_* pulse_* rot_*}]
set control_ports [get_ports {clk rst_n scan_*}]
set return_ports [get_ports {corr_* out_*}]

set_io_pin_constraint -pin_names $bank_inputs -region [stretch 0.02 0.45]
set_io_pin_constraint -pin_names $control_ports -region [stretch 0.45 0.55]
set_io_pin_constraint -pin_names $return_ports -region [stretch 0.55 0.98]

place_pins -hor_layers M4 -ver_layers $pin_layer

save_stage pins
