source flow/slice/config.tcl
open_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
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

# The memories stand on the west, north and east edges, flush with the core, so that the port
# edge in the south and the middle stay free for the logic. Every memory has its pins on its
# left edge in R0, so a memory on the west edge is mirrored (MY) to turn them to the logic.

# ACCUMULATORS
# Even words on the west edge, odd words on the east edge, both tall and up against the north edge.
set even [macro_named fakeram_256x128 *even*]
lassign [size_of $even] width height
place_macro -macro_name [$even getName] -orientation MY \
    -location [list $core_left [expr {$core_top - $height}]]

set odd [macro_named fakeram_256x128 *odd*]
lassign [size_of $odd] width height
place_macro -macro_name [$odd getName] -orientation R0 \
    -location [list [expr {$core_right - $width}] [expr {$core_top - $height}]]

# FAR EDGE
# The previous-pulse store and the correlation store stand on the north edge, facing each other
# across the correlator, with a channel to each accumulator that keeps its pin edge free.
set previous [macro_named fakeram_256x64 *]
lassign [size_of $previous] width height
set previous_left [expr {$core_left + [lindex [size_of $even] 0] + $macro_gap}]
place_macro -macro_name [$previous getName] -orientation MY \
    -location [list $previous_left [expr {$core_top - $height}]]

set sums [macro_named fakeregfile_32x46 *]
lassign [size_of $sums] width height
set sums_left [expr {$core_right - [lindex [size_of $odd] 0] - $macro_gap - $width}]
place_macro -macro_name [$sums getName] -orientation R0 \
    -location [list $sums_left [expr {$core_top - $height}]]

foreach inst [list $even $odd $previous $sums] {
    $inst setPlacementStatus FIRM
}
check_macros

save_stage macros
