source flow/slice/config.tcl
open_stage place

set block [ord::get_db_block]
set chain_count 4

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# FLIP-FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "only $flop_count scan flip-flops"
}

# CHAIN ORDER
# The flops are cut by x into four strips of equal count, one a chain. A chain climbs the west
# half of its strip and comes down the east half, in bands of two rows that alternate in x, so
# that it starts and ends near the ports in the middle of the south edge.
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc serpentine {members upward} {
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set row [expr {$y / $::band}]
        if {!$upward} {
            set row [expr {-$row}]
        }
        set sweep [expr {($row % 2) == 0 ? $x : -$x}]
        lappend keyed [list $row $sweep $member]
    }
    # lsort is stable, so the band decides and the sweep orders the flops within it.
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

set by_x [lsort -integer -index 1 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
    set strip [lrange $by_x $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]
    lappend chains [concat [serpentine $west 1] [serpentine $east 0]]
}

# STITCHING
# SDFH has only QN, so every stage inverts. The shift test counts the inversions.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    foreach member [lindex $chains $chain] {
        set flop [lindex $member 0]
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $flop]
    }

    # The RTL ties each scan output low through a buffer, which now takes the chain's end.
    set out_net [port_net "scan_out\[$chain\]"]
    set driver NULL
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
    puts "chain $chain: [llength [lindex $chains $chain]] flip-flops"
}

# TIE CELLS LEFT WITHOUT LOADS
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {!$loads} {
                odb::dbNet_destroy $net
            }
        }
    }
    if {!$loads} {
        puts "removed [$inst getName], which drove nothing"
        odb::dbInst_destroy $inst
    }
}

# PORT BUFFERS
# Every input and output meets a buffer at its pin, so that the register behind it sees one
# load and the top sees one driver. scan_en then gets its tree from the repair below.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# SCAN ENABLE TREE
# scan_en reaches every flip-flop and clock gate, which its port buffer alone can't drive, so
# the repair of capacitance and slew builds it a tree.
estimate_parasitics -placement
repair_design
proc widest_fanout {net} {
    set widest [expr {[llength [$net getITerms]] - 1}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set widest [tcl::mathfunc::max $widest [widest_fanout [[$inst findITerm Y] getNet]]]
        }
    }
    return $widest
}
puts "scan_en tree: widest fanout [widest_fanout [$block findNet scan_en]]"

# LEGALIZATION
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
check_supplies

save_stage stitch
