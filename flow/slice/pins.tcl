source flow/slice/config.tcl
open_stage macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]
set edge_length [expr {$pin_edge in {bottom top} ? $die_width : $die_height}]

proc stretch {from to} {
    format "%s:%.3f-%.3f" $::pin_edge [expr {$from * $::edge_length}] [expr {$to * $::edge_length}]
}

# Every port is on the edge that faces the top's logic, in groups along it as the level's pin
# plan gives them.
foreach {names from to} $pin_groups {
    set_io_pin_constraint -pin_names [get_ports $names] -region [stretch $from $to]
}

place_pins -hor_layers M4 -ver_layers M5

save_stage pins
