source flow/slice/config.tcl
open_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc macro_named {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# PLACES
# Every memory has its pins on its left edge in R0, so a memory whose pins face east is mirrored
# (MY). A column is the west or east edge, or a gap after or before a memory placed earlier in
# the level's table; a row is the north or south edge, or a gap below a memory placed earlier.
set placed {}
foreach {role master pattern orientation column row} $memory_places {
    set inst [macro_named $master $pattern]
    lassign [size_of $inst] width height
    switch [lindex $column 0] {
        west { set x $core_left }
        east { set x [expr {$core_right - $width}] }
        after {
            lassign [dict get $placed [lindex $column 1]] left bottom right top
            set x [expr {$right + [lindex $column 2]}]
        }
        before {
            lassign [dict get $placed [lindex $column 1]] left bottom right top
            set x [expr {$left - [lindex $column 2] - $width}]
        }
        default { error "macros: $role has no column $column" }
    }
    switch [lindex $row 0] {
        north { set y [expr {$core_top - $height}] }
        south { set y $core_bottom }
        below {
            lassign [dict get $placed [lindex $row 1]] left bottom right top
            set y [expr {$bottom - [lindex $row 2] - $height}]
        }
        default { error "macros: $role has no row $row" }
    }
    place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y]
    $inst setPlacementStatus FIRM
    dict set placed $role [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    puts [format "macros: %s %s %s at (%.3f, %.3f)" $role [$inst getName] $orientation $x $y]
}
if {[dict size $placed] != 4} {
    error "macros: [dict size $placed] memories placed, not 4"
}
check_macros

save_stage macros
