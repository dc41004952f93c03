lassign $argv out_dir abstract_dir
set rtl_files [lrange $argv 2 end]
source flow/top/config.tcl

set_thread_count $thread_count

# LIBRARIES
# LVT comes first, since the first library sets the units and gives the
# flip-flops. The slice's view is read last.
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_liberty $abstract_dir/aps_slice_slow.lib

read_lef $tech_lef
read_lef $cell_lefs
read_lef $abstract_dir/aps_slice.lef

set_dont_use $dont_use_cells

# REGISTERS
# Registers keep their names, for the placement regions beside the slices
# and for the check against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# The output FIFO and the tracker table are flip-flops by plan, and the FIFO
# alone is over the default limit of 4,096 bits.
set_memory_limit 16384

# DESIGN
# aps_slice is a cell of its Liberty view, so its RTL is not read.
read_rtl -top aps {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# MARGIN FOR LAYOUT
# Synthesis keeps no margin of its own, and the top's logic lost 30 to 50 ps of clock skew and wire
# after layout at 800 ps, so the late derate is 5% over the layout's 5% here.
set_timing_derate -late 1.10

synthesize -stages $out_dir/synth_stages

# REPORTS
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_estimate > $out_dir/synth_estimate.rpt
report_checks -path_count 10 > $out_dir/synth_paths.rpt

set cells [get_cells *]
set slvt [llength [lsearch -all [lmap cell $cells { get_property $cell ref_name }] *_ASAP7_75t_SL]]
set share [expr {100.0 * $slvt / [llength $cells]}]
puts [format "SLVT share: %d of %d cells, %.1f%%" $slvt [llength $cells] $share]
if {$share > $slvt_share_limit} {
    error "SLVT share over $slvt_share_limit%"
}

write_netlist $out_dir/synth.v
