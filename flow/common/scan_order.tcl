# SCAN ORDER BY CLOCK LEAF
# Each chain keeps its flip-flops, but takes them leaf by leaf of the new tree, so that
# neighbours in a chain mostly share a clock buffer. The leaves are visited either in a
# serpentine of 5.4 um columns by their mean place (columns), or by their flip-flops' mean
# position in the chain as stitched (chain), which keeps the chain's ends where the stitch put
# them. The flip-flops of a leaf follow the same order.
proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    return NULL
}

proc chain_flops {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    if {[scan_load $net] eq "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set net [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    set head $net
    set flops {}
    while {[set si [scan_load $net]] ne "NULL"} {
        set flop [$si getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    set tail {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            lappend tail $iterm
        }
    }
    if {[llength $tail] != 1} {
        error "chain $chain does not end on one buffer"
    }
    return [list $head $flops [lindex $tail 0]]
}

proc serpentine_key {x y} {
    set index [expr {int($x / $::column)}]
    return [list $index [expr {($index % 2) == 0 ? $y : -$y}]]
}

proc order_chains_by_leaf {chain_count stage arrangement} {
    if {$arrangement ni {columns chain}} {
        error "$stage: no chain arrangement $arrangement"
    }
    set ::column [ord::microns_to_dbu 5.4]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lassign [chain_flops $chain] head flops tail
        set leaves {}
        set position 0
        foreach flop $flops {
            dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $flop [incr position]]
        }
        set groups {}
        dict for {leaf members} $leaves {
            set sum_x 0.0
            set sum_y 0.0
            set sum_position 0.0
            set keyed {}
            foreach member $members {
                lassign $member flop position
                lassign [$flop getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                set sum_position [expr {$sum_position + $position}]
                if {$arrangement eq "columns"} {
                    lappend keyed [list {*}[serpentine_key $x $y] $flop]
                } else {
                    lappend keyed [list 0 $position $flop]
                }
            }
            set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
            set count [llength $members]
            if {$arrangement eq "columns"} {
                set key [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            } else {
                set key [list 0 [expr {$sum_position / $count}]]
            }
            lappend groups [list {*}$key $ordered]
        }
        set previous $head
        foreach group [lsort -integer -index 0 [lsort -real -index 1 $groups]] {
            foreach flop [lindex $group 2] {
                set si [$flop findITerm SI]
                $si disconnect
                $si connect $previous
                set previous [[$flop findITerm QN] getNet]
            }
        }
        $tail disconnect
        $tail connect $previous
        puts "$stage: chain $chain: [llength $flops] flip-flops on [dict size $leaves] clock leaves"
    }
}
