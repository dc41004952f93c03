# CHAINS AS STITCHED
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

# SCAN ORDER BY THE TREE
# The flip-flops of every chain are taken together in the order of a walk down the built tree,
# each buffer's branches from west to east, and cut into equal chains. Neighbours in a chain
# then share a leaf, or branches that part low in the tree, so that the timer's derates, which
# count only below the parting point, leave shift hold little to pay.
proc clock_walk {net visited} {
    upvar $visited seen
    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set name [$master getName]
        lassign [$inst getLocation] x y
        if {[string match SDFH* $name]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops [list {*}[serpentine_key $x $y] $inst]
            }
        } else {
            set output NULL
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                    set output $candidate
                }
            }
            if {$output ne "NULL"} {
                lappend branches [list $x $y [$output getNet]]
            }
        }
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] { lindex $entry 2 }]
    foreach branch [lsort -integer -index 0 [lsort -integer -index 1 $branches]] {
        lappend order {*}[clock_walk [lindex $branch 2] seen]
    }
    return $order
}

proc order_chains_by_tree {chain_count stage} {
    set ::column [ord::microns_to_dbu 5.4]
    set heads {}
    set tails {}
    set members {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lassign [chain_flops $chain] head flops tail
        lappend heads $head
        lappend tails $tail
        foreach flop $flops {
            dict set members [$flop getName] $chain
        }
    }
    set seen {}
    set walk {}
    foreach flop [clock_walk [[[ord::get_db_block] findBTerm clk] getNet] seen] {
        if {[dict exists $members [$flop getName]]} {
            lappend walk $flop
        }
    }
    if {[llength $walk] != [dict size $members]} {
        error "$stage: the walk of the tree meets [llength $walk] of [dict size $members] chained flip-flops"
    }
    set total [llength $walk]
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
        set stretch [lrange $walk $start [expr {$start + $length - 1}]]
        set tail [lindex $tails $chain]

        # The chain runs towards the end of its stretch nearer its scan output, and the
        # flip-flop nearest the output is taken last. The output is timed in the func mode
        # too, and at the top a slice's chain that ended across the slice missed by 88 ps.
        lassign [[$tail getInst] getLocation] out_x out_y
        set distances [lmap flop $stretch {
            lassign [$flop getLocation] x y
            expr {abs($x - $out_x) + abs($y - $out_y)}
        }]
        if {[lindex $distances 0] < [lindex $distances end]} {
            set stretch [lreverse $stretch]
            set distances [lreverse $distances]
        }
        set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
        set stretch [list {*}[lreplace $stretch $nearest $nearest] [lindex $stretch $nearest]]

        set previous [lindex $heads $chain]
        set leaves {}
        foreach flop $stretch {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
            dict set leaves [[[$flop findITerm CLK] getNet] getName] 1
        }
        $tail disconnect
        $tail connect $previous
        puts "$stage: chain $chain: $length flip-flops on [dict size $leaves] clock leaves"
        incr start $length
    }
}
