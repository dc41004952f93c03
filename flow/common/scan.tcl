# SCAN FLIP-FLOPS
# Each DFFHQNx<n> becomes the SDFHx<n> of the same Vt, which keeps D, CLK and QN, and SE goes to
# scan_en. Until the chains are stitched, SI takes the flop's own D, so that the flop loads D
# whatever scan_en is and no pin floats.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
        error "scan: no scan_en net"
    }

    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
            lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
        }
    }

    foreach entry $flops {
        lassign $entry inst scan_master
        set master [$db findMaster $scan_master]
        if {$master eq "NULL"} {
            error "scan: no scan twin $scan_master for [$inst getName]"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm SI] connect [dict get $nets D]
    }
    return [llength $flops]
}

# NETS OF THE CHAINS
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc flop_output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# FLIP-FLOPS BY PLACE
# Each entry is the flop and its location, {inst x y}.
proc scan_flops_by_place {chain_count} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    if {[llength $flops] < $chain_count} {
        error "scan: only [llength $flops] scan flip-flops"
    }
    return $flops
}

# SERPENTINE ORDER
# Lanes are strips of one pitch along one axis, taken in turn, and each lane is swept along the
# other axis the opposite way to its neighbours. Backward lanes are taken from the far end.
proc lane_key {along across pitch {forward 1}} {
    set lane [expr {int($along / $pitch)}]
    if {!$forward} {
        set lane [expr {-$lane}]
    }
    return [list $lane [expr {($lane % 2) == 0 ? $across : -$across}]]
}

# lsort is stable, so the lane decides and the sweep orders the entries within it. The sweep
# sorts as a real, since a clock leaf is placed by the mean of its flops.
proc serpentine_order {keyed} {
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

proc serpentine {members lane_axis pitch {forward 1}} {
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        if {$lane_axis eq "x"} {
            lappend keyed [list {*}[lane_key $x $y $pitch $forward] $member]
        } else {
            lappend keyed [list {*}[lane_key $y $x $pitch $forward] $member]
        }
    }
    return [serpentine_order $keyed]
}

# STITCHING
# SDFH has only QN, so every stage inverts. The shift test counts the inversions.
proc link_scan_chain {previous members} {
    foreach member $members {
        set flop [lindex $member 0]
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [flop_output_net $flop]
    }
    return $previous
}

# The RTL ties each scan output low through a buffer, which now takes the chain's end. The nets
# that tied them are returned, since their tie cells may be left without loads.
proc stitch_scan_chains {chains} {
    set tie_nets {}
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set members [lindex $chains $chain]
        set last [link_scan_chain [port_net "scan_in\[$chain\]"] $members]

        set driver NULL
        foreach iterm [[port_net "scan_out\[$chain\]"] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            error "scan: scan_out\[$chain\] is not driven by a buffer"
        }
        set input [[$driver getInst] findITerm A]
        lappend tie_nets [$input getNet]
        $input disconnect
        $input connect $last
        puts "scan: chain $chain has [llength $members] flip-flops"
    }
    return $tie_nets
}

# TIE CELLS LEFT WITHOUT LOADS
proc remove_idle_ties {nets} {
    foreach net [lsort -unique $nets] {
        if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
            continue
        }
        set tie [[lindex [$net getITerms] 0] getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            continue
        }
        puts "scan: removed [$tie getName], which drove nothing"
        odb::dbNet_destroy $net
        odb::dbInst_destroy $tie
    }
}

# SCAN ENABLE TREE
proc widest_fanout {net} {
    set widest [expr {[llength [$net getITerms]] - 1}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set widest [tcl::mathfunc::max $widest [widest_fanout [[$inst findITerm Y] getNet]]]
        }
    }
    return $widest
}
