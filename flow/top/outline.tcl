# AXES OF THE SPINE
# The level's data give the spine's axis. Along it the slices of one side stand a channel apart,
# and across it the two sides stand the spine's depth apart.
proc spine_along {x y} {
    expr {$::spine_axis eq "x" ? $x : $y}
}

proc spine_across {x y} {
    expr {$::spine_axis eq "x" ? $y : $x}
}

proc spine_point {along across} {
    expr {$::spine_axis eq "x" ? [list $along $across] : [list $across $along]}
}

# The level gives one channel for all, or one for each from the low end of the spine (west or
# south).
proc channel_width {k} {
    lindex $::channel [expr {min($k, [llength $::channel]) - 1}]
}

proc on_grid {value pitch} {
    expr {ceil($value / $pitch - 1e-6) * $pitch}
}

# OUTLINE FROM THE SLICE
# Places, die, spine and channels in microns, from the slice's size and the level's grid of
# slices. Sizes along the spine are rounded up to the sites or rows of that axis.
proc slice_outline {slice_width slice_height site_width row_height} {
    if {$::spine_axis eq "x"} {
        lassign [list $slice_width $slice_height $site_width $row_height] along_size across_size along_grid across_grid
    } else {
        lassign [list $slice_height $slice_width $row_height $site_width] along_size across_size along_grid across_grid
    }
    set along_count 0
    dict for {index place} $::slice_grid {
        lassign $place column row orient
        set along_index [expr {$::spine_axis eq "x" ? $column : $row}]
        set along_count [expr {max($along_count, $along_index + 1)}]
    }
    set starts {0}
    for {set k 1} {$k < $along_count} {incr k} {
        lappend starts [expr {[lindex $starts end] + $along_size + [channel_width $k]}]
    }
    set spine_low [on_grid $across_size $across_grid]
    set spine_high [expr {$spine_low + $::spine_depth}]
    set die_along [on_grid [expr {[lindex $starts end] + $along_size}] $along_grid]
    set die_across [on_grid [expr {$spine_high + $across_size}] $across_grid]

    set places {}
    dict for {index place} $::slice_grid {
        lassign $place column row orient
        if {$::spine_axis eq "x"} {
            lassign [list $column $row] along_index side
        } else {
            lassign [list $row $column] along_index side
        }
        set across [expr {$side ? $spine_high : 0}]
        dict set places $index [list {*}[spine_point [lindex $starts $along_index] $across] $orient]
    }

    set channels {}
    for {set k 1} {$k < $along_count} {incr k} {
        set low [expr {[lindex $starts [expr {$k - 1}]] + $along_size}]
        set high [lindex $starts $k]
        foreach {bottom top} [list 0 $spine_low $spine_high $die_across] {
            lappend channels [list {*}[spine_point $low $bottom] {*}[spine_point $high $top]]
        }
    }

    return [dict create places $places die [spine_point $die_along $die_across] \
        spine [list $spine_low $spine_high] channels $channels]
}

# SPINE OF A PLACED TOP
# The spine's two edges across it, in database units, from the slices on either side.
proc spine_span {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set middle [spine_across [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
    set low {}
    set high {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[spine_across [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] < $middle} {
            lappend low [spine_across [$box xMax] [$box yMax]]
        } else {
            lappend high [spine_across [$box xMin] [$box yMin]]
        }
    }
    if {![llength $low] || ![llength $high]} {
        error "outline: slices on [llength $low] and [llength $high] sides of the spine"
    }
    list [tcl::mathfunc::max {*}$low] [tcl::mathfunc::min {*}$high]
}

# The side of the spine on which a slice stands: -1 below or west of it, 1 above or east.
proc spine_side {inst} {
    set box [$inst getBBox]
    lassign [spine_span] low high
    set across [spine_across [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    expr {$across < $low + ($high - $low) / 2 ? -1 : 1}
}
