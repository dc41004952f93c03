source flow/top/config.tcl
read_db $build/final.odb
set block [ord::get_db_block]

# PLACE OF EACH UNIT
# Cells are grouped by the first level of their name, the lane ports by lane, and each group's
# span and centre are given in microns from the die's south-west corner.
set groups {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set name [$inst getName]
    if {[regexp {^(g_lane\\?\[[0-9]\\?\]\.u_port)\.} $name -> unit]} {
        set unit [string map {\\ {}} $unit]
    } elseif {![regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend groups $unit [list $x $y]
}
if {[dict size $groups] == 0} {
    error "stage places: no unit cells in $build/final.odb"
}
dict for {unit points} [lsort -stride 2 $groups] {
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set count [llength $points]
    set low [expr {int(0.05 * $count)}]
    set high [expr {int(0.95 * $count)}]
    set mean_x [expr {([tcl::mathop::+ {*}$xs]) / double($count)}]
    set mean_y [expr {([tcl::mathop::+ {*}$ys]) / double($count)}]
    puts [format "unit %-22s %6d cells  x %6.1f to %6.1f  y %6.1f to %6.1f  centre %6.1f %6.1f" $unit $count \
        [ord::dbu_to_microns [lindex $xs $low]] [ord::dbu_to_microns [lindex $xs $high]] \
        [ord::dbu_to_microns [lindex $ys $low]] [ord::dbu_to_microns [lindex $ys $high]] \
        [ord::dbu_to_microns [expr {round($mean_x)}]] [ord::dbu_to_microns [expr {round($mean_y)}]]]
}
