lassign $argv out_dir
set rtl_files [lrange $argv 1 end]
source flow/slice/config.tcl

set_thread_count $thread_count

# LIBRARIES
read_liberty $liberty_files
read_lef $lef_files
set_dont_use $dont_use_cells

# REGISTERS
# Registers keep their names and are neither joined nor dropped, so that the check against the
# RTL can pair them, until the outline is frozen.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# DESIGN
read_rtl -top $design {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# MARGIN FOR LAYOUT
# Synthesis keeps no margin of its own, and the slice's view asks for more than sign-off does:
# its minimum period counts the derates on the whole clock path without the common path's
# credit (30 ps at 800 ps). The late derate is 5% over the layout's 5% here.
set_timing_derate -late 1.10

synthesize -stages $out_dir/synth_stages

# REPORTS
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_estimate > $out_dir/synth_estimate.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt

set cells [get_cells *]
set slvt [llength [lsearch -all [lmap cell $cells { get_property $cell ref_name }] *_ASAP7_75t_SL]]
set share [expr {100.0 * $slvt / [llength $cells]}]
puts [format "SLVT share: %d of %d cells, %.1f%%" $slvt [llength $cells] $share]
if {$share > $slvt_share_limit} {
    error "SLVT share over $slvt_share_limit%"
}

write_netlist $out_dir/synth.v
