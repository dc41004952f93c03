source flow/top/config.tcl
source flow/top/checks.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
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
set flops [scan_flops_by_place $chain_count]
set flop_count [llength $flops]

# CHAIN ORDER
# The spine is cut across into four strips of equal count, one a chain. Each chain runs from the
# scan inputs at one end of the spine to the scan outputs at the other, to and fro in lanes of
# 5.4 um, so that no stage is longer than a lane.
set column [ord::microns_to_dbu 5.4]
set by_strip [lsort -integer -index [dict get {x 1 y 2} $chain_strips] $flops]
set lane_axis [dict get {x y y x} $chain_strips]
set forward [expr {$chain_start in {west south}}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
    lappend chains [serpentine [lrange $by_strip $start [expr {$start + $length - 1}]] $lane_axis $column $forward]
    incr start $length
}

# STITCHING
remove_idle_ties [stitch_scan_chains $chains]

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

    # one row's height into the spine from the port edge
    set along [spine_along [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set size [spine_across [$buffer_master getWidth] [$buffer_master getHeight]]
    if {[spine_side $inst] > 0} {
        set across [expr {[spine_across [$slice_box xMin] [$slice_box yMin]] - $row_height - $size}]
    } else {
        set across [expr {[spine_across [$slice_box xMax] [$slice_box yMax]] + $row_height}]
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_$index]
    set net [odb::dbNet_create $block scan_en_slice_$index]
    $pin disconnect
    $pin connect $net
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[spine_point $along $across]
    $buffer setPlacementStatus PLACED
}

# PORT BUFFERS
# Every input and output meets a buffer at its pin, so that the chip sees one load or one
# driver there. The scan enable's tree then grows from its port buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
global_connect

estimate_parasitics -placement
repair_design
puts "scan: scan_en tree, widest fanout [widest_fanout $scan_enable]"

# LEGALIZATION
detailed_placement
check_placement

# CHECKS
global_connect
check_supplies -floorplanning
check_macros
check_constrained
set faults [report_spares $level [expr {$spare_columns * $spare_rows}] $spare_mix $spare_reach]
if {[llength $faults]} {
    error "spares: [join $faults {; }]"
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set_case_analysis 0 [get_ports scan_en]
puts [format "scan: scan_en low: wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
unset_case_analysis [get_ports scan_en]

write_db $build/scan.odb
write_def $build/scan.def
write_verilog $build/scan.v
