source flow/slice/config.tcl
source flow/common/scan.tcl
open_stage place

set block [ord::get_db_block]
set chain_count 4
set flops [scan_flops_by_place $chain_count]
set flop_count [llength $flops]

# CHAIN ORDER
# The flops are cut into four strips of equal count along the level's strip axis, one a chain,
# and each chain runs out through one half of its strip and back through the other, in bands of
# two rows, so that it starts and ends near the ports.
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set strip_index [dict get {x 1 y 2} $chain_strips]
set by_strip [lsort -integer -index $strip_index $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
    set strip [lrange $by_strip $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set first [lrange $strip 0 [expr {$half - 1}]]
    set second [lrange $strip $half end]
    if {$chain_strips eq "x"} {
        lappend chains [concat [serpentine $first y $band] [serpentine $second y $band 0]]
    } else {
        lappend chains [concat [serpentine $first x $band 0] [serpentine $second x $band]]
    }
}

# STITCHING
remove_idle_ties [stitch_scan_chains $chains]

# PORT BUFFERS
# Every input and output meets a buffer at its pin, so that the register behind it sees one
# load and the top sees one driver. scan_en then gets its tree from the repair below.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# SCAN ENABLE TREE
# scan_en reaches every flip-flop and clock gate, which its port buffer alone can't drive, so
# the repair of capacitance and slew builds it a tree.
estimate_parasitics -placement
repair_design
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
