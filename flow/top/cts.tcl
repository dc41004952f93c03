source flow/top/config.tcl
source flow/top/checks.tcl
set_thread_count $thread_count

# LIBRARIES AND PLACEMENT
read_corner_libraries
read_db $build/scan.odb
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# WIRES
# The platform prices clock wires at the mixed value of all layers, two and
# a half times the resistance of M5, on which the tree mostly runs.
set_wire_rc -clock -layer $clock_wire_layer

# TREE
# The slices' flip-flops sit behind their own tree, whose delay the slice's
# views give as the clock tree path of the clk pin. The builder counts that
# delay, so the slices' clk pins are reached earlier than the top's registers
# by about that much, and the launch registers beside each slice see the
# slice's flip-flops at their own time.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew [expr {0.8 * $clock_slew_limit}]

# SCAN ORDER BY CLOCK LEAF
# Each chain keeps its flip-flops, but takes them leaf by leaf of the new
# tree, so that neighbours in a chain mostly share a clock buffer. Stitched
# by place alone, neighbours stood on leaves up to 74 ps apart, and shift
# hold took 8,048 buffers on SI pins.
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
        error "cts: chain $chain does not end on one buffer"
    }
    return [list $head $flops [lindex $tail 0]]
}

proc serpentine_key {x y} {
    set index [expr {int($x / $::column)}]
    return [list $index [expr {($index % 2) == 0 ? $y : -$y}]]
}

set column [ord::microns_to_dbu 5.4]
for {set chain 0} {$chain < 4} {incr chain} {
    lassign [chain_flops $chain] head flops tail
    set leaves {}
    foreach flop $flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set groups {}
    dict for {leaf members} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        set keyed {}
        foreach flop $members {
            lassign [$flop getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend keyed [list {*}[serpentine_key $x $y] $flop]
        }
        set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
        set count [llength $members]
        lappend groups [list {*}[serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $ordered]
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
    puts "cts: chain $chain: [llength $flops] flip-flops on [dict size $leaves] clock leaves"
}

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# only the tree gives.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -digits 1
report_corner_slacks cts

# SLICE CLOCK ARRIVAL
# Each slice's clk pin, plus the slice's own insertion delay, against the
# mean arrival at the top's registers.
dict for {corner pins} [::clock_arrival::sinks clk] {
    set mean [::clock_arrival::mean $pins]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        with_output_to_variable text { report_arrival -scene $corner -digits 3 [$inst getName]/clk }
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "cts: no clock arrival at [$inst getName]/clk"
        }
        set arrival [expr {($early + $late) / 2}]
        puts [format "cts: %s: %s clk at %.1f ps, top registers at %.1f ps" \
            $corner [$inst getName] $arrival $mean]
    }
}

# REPAIR
# Setup is repaired with scan_en low, since the shift paths are timed at
# 5 ns in their own mode. Hold is repaired with it free, which covers the
# shift paths too.
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# CHECKS
global_connect
check_supplies -floorplanning
check_macros
check_constrained

# TIMING
estimate_parasitics -placement
report_design_area
report_clock_skew -digits 1
report_corner_slacks cts
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build/cts_paths.rpt
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $build/cts_paths.rpt

write_db $build/cts.odb
write_def $build/cts.def
write_verilog $build/cts.v
