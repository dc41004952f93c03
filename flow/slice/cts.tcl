source flow/slice/config.tcl
source flow/common/scan_order.tcl
source flow/common/eco.tcl
source $::env(LAYOUT_HOOKS)
open_stage stitch corners
price_timing $area_per_period
check_macros

# WIRES
# The tree routes on M4 to M6, so its wires are priced as M5 rather than by the platform's
# mixed clock value, which is two and a half times as resistive.
set_wire_rc -clock -layer $clock_wire_layer
set_wire_rc -signal -layers {M2 M3}

# TREE
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_slew_aim
set block [ord::get_db_block]

# MEMORIES AHEAD OF THE TREE
# The builder hangs the memories on leaves of the register tree, so a memory is clocked with
# the registers, and its inputs then need 50 ps of hold beyond a register's clock to output,
# which took 270 buffers. Each memory takes its clock from the clk port's net, ahead of the
# root buffer, through a buffer of its own beside its clock pin. It is then clocked about a
# root buffer and a level earlier than the registers. The reads gain as much, and the writes
# and addresses, which come straight from registers, give it up out of most of a period.
# Clocked from the root's output instead, 53 hold buffers remained at the memory pins. The
# clock gates stay where the builder puts them: fed from the root as well, they doubled the
# hold buffers at the tree.
set root NULL
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set root [$iterm getInst]
    }
}
if {$root eq "NULL"} {
    error "cts: no buffer at the clock port"
}
set feed [[$root findITerm A] getNet]
set feed_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

proc clock_ahead {inst pins} {
    set block [ord::get_db_block]
    set name [string map {. _} [$inst getName]]
    set buffer [odb::dbInst_create $block $::feed_buffer clkbuf_ahead_$name]
    set net [odb::dbNet_create $block clknet_ahead_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $::feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
        lassign [$iterm getAvgXY] found x y
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts: [$inst getName] clocked by [$buffer getName] from [$::feed getName]"
}

# A memory behind a clock gate keeps its lead the same way: the gate moves beside the memory's
# clock pins, takes its clock from the port's net and drives the pins itself, and the builder's
# buffers below it fall away.
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set cell [[$driver getMaster] getName]
        if {[string match ICG* $cell]} {
            return $driver
        }
        if {![regexp {^BUF} $cell] || [$driver getITerms] eq ""} {
            return NULL
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

# The gate drives the memory's clock pins, 25 fF each, so it takes the strongest gate of the
# tree's Vt, where synthesis left the smallest.
set gate_ahead_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]

proc gate_ahead {gate inst pins} {
    $gate swapMaster $::gate_ahead_master
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $::feed
    set gated [[$gate findITerm GCLK] getNet]
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $gated
        lassign [$iterm getAvgXY] found x y
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts "cts: [$inst getName] clocked by the gate [$gate getName] from [$::feed getName]"
}

set moved {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend moved $inst [lmap iterm [$inst getITerms] {
            expr {[[$iterm getMTerm] getName] in {clk wclk rclk} ? [[$iterm getMTerm] getName] : [continue]}
        }]
    }
}
foreach {inst pins} $moved {
    set gates [lsort -unique [lmap pin $pins {clock_gate_of [$inst findITerm $pin]}]]
    if {[llength $gates] > 1} {
        error "cts: the clock pins of [$inst getName] come from different sources"
    }
    if {$gates eq "NULL"} {
        clock_ahead $inst $pins
    } else {
        gate_ahead $gates $inst $pins
    }
}
remove_unloaded_cells cts
global_connect
detailed_placement

# SCAN ORDER BY THE TREE
# Stitched by place alone, the SI pins took 420 hold buffers, and ordered leaf by leaf within
# each chain 43.
order_chains_by_tree 4 cts

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the mean clock arrival at the registers, which only the tree gives.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Hold waits for the extracted wires of the routed slice (flow/slice/eco.tcl).
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# TIMING
estimate_parasitics -placement
report_design_area
report_clock_skew -digits 1
report_tns -digits 1
report_corner_slacks
report_port_clock_spread
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $build/cts_paths.rpt

check_supplies

save_stage cts
