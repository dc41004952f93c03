source flow/top/config.tcl
source flow/top/checks.tcl
set_thread_count $thread_count

# LIBRARIES AND PLACEMENT
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_liberty $abstract/aps_slice_slow.lib
read_db $build/place.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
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
    error "scan: only $flop_count scan flip-flops"
}

# CHAIN ORDER
# The spine is cut by y into four strips of equal count, one a chain. Each chain runs from the
# scan inputs on the west edge to the scan outputs on the east edge, up and down columns of
# 5.4 um, so that no stage is longer than a column.
set column [ord::microns_to_dbu 5.4]

proc serpentine {members} {
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set index [expr {$x / $::column}]
        set sweep [expr {($index % 2) == 0 ? $y : -$y}]
        lappend keyed [list $index $sweep $member]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

set by_y [lsort -integer -index 2 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
    lappend chains [serpentine [lrange $by_y $start [expr {$start + $length - 1}]]]
    incr start $length
}

# STITCHING
# SDFH has only QN, so every stage inverts. The shift test counts the inversions.
set tie_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    foreach member [lindex $chains $chain] {
        set flop [lindex $member 0]
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [output_net $flop]
    }

    # The RTL ties each of the top's scan outputs low through a buffer, which now takes the
    # chain's end.
    set out_net [port_net "scan_out\[$chain\]"]
    set driver NULL
    foreach iterm [$out_net getITerms] {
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
    $input connect $previous
    puts "scan: chain $chain has [llength [lindex $chains $chain]] flip-flops"
}

# TIE CELLS LEFT WITHOUT LOADS
foreach net [lsort -unique $tie_nets] {
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
        continue
    }
    set tie [[lindex [$net getITerms] 0] getInst]
    puts "scan: removed [$tie getName], which drove nothing"
    odb::dbNet_destroy $net
    odb::dbInst_destroy $tie
}

# SCAN ENABLE TREE
# The placement's repair buffered scan_en like any other net. Those buffers are taken out and
# the tree is built again from the port: one buffer beside each slice's scan_en pin, and the
# repair below for the flip-flops and clock gates.
set scan_enable [port_net scan_en]
set sinks {}
set old_buffers {}
set pending [list $scan_enable]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[regexp {^INV} [[$inst getMaster] getName]]} {
            error "scan: an inverter ([$inst getName]) stands on scan_en"
        } else {
            lappend sinks $iterm
        }
    }
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $scan_enable
}
puts "scan: scan_en has [llength $sinks] loads, [llength $old_buffers] buffers of the placement removed"

set die [$block getDieArea]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set index [slice_index $inst]
    set pin [$inst findITerm scan_en]
    set pin_box [$pin getBBox]
    set slice_box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {$index < 4} {
        set y [expr {[$slice_box yMin] - 2 * $row_height}]
    } else {
        set y [expr {[$slice_box yMax] + $row_height}]
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_$index]
    set net [odb::dbNet_create $block scan_en_slice_$index]
    $pin disconnect
    $pin connect $net
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# PORT BUFFERS
# Every input and output meets a buffer at its pin, so that the chip sees one load or one
# driver there. The scan enable's tree then grows from its port buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
global_connect

estimate_parasitics -placement
repair_design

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
puts "scan: scan_en tree, widest fanout [widest_fanout $scan_enable]"

# LEGALIZATION
detailed_placement
check_placement

# CHECKS
global_connect
check_supplies -floorplanning
check_macros
check_constrained

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set_case_analysis 0 [get_ports scan_en]
puts [format "scan: scan_en low: wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
unset_case_analysis [get_ports scan_en]

write_db $build/scan.odb
write_def $build/scan.def
write_verilog $build/scan.v
