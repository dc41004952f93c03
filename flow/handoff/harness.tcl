# Ports of a level, from the header of its netlist, as {direction name} for
# every bit.
proc netlist_ports {path} {
    set stream [open $path]
    set ports {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(wire|assign|endmodule)\M} $line]} break
        if {![regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;} $line -> direction high low name]} continue
        if {$high eq ""} {
            lappend ports [list $direction $name]
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                lappend ports [list $direction "$name\[$bit\]"]
            }
        }
    }
    close $stream
    return $ports
}

# A netlist that places the level as one cell, u_view, with every port wired
# to a port of its own, as the chip's netlist does.
proc write_harness {level ports path} {
    set names {}
    set declared {}
    foreach port $ports {
        lassign $port direction name
        regexp {^(\w+)(?:\[(\d+)\])?} $name -> base bit
        if {$base ni $names} {
            lappend names $base
        }
        dict lappend declared $base [list $direction $bit]
    }
    file mkdir [file dirname $path]
    set stream [open $path w]
    puts $stream "module ${level}_harness ([join $names {, }]);"
    dict for {base bits} $declared {
        set direction [lindex $bits 0 0]
        set indices [lmap bit $bits { lindex $bit 1 }]
        if {[lindex $indices 0] eq ""} {
            puts $stream "  $direction $base;"
        } else {
            puts $stream "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
        }
    }
    puts $stream "  $level u_view ([join [lmap base $names { format {.%s(%s)} $base $base }] {, }]);"
    puts $stream "endmodule"
    close $stream
}
