lassign $argv job_dir
set rtl_files [lrange $argv 1 end]
source flow/slice/config.tcl

# REFERENCE
read_liberty $liberty_files
read_rtl -top $design {*}$rtl_files
write_reference $job_dir/reference.v

# JOB
# The netlist of the layout is compared with scan_en held low, since its scan multiplexers
# and chains are not in the RTL. The stages of synthesis guide the proof.
set job [open $job_dir/job.yaml w]
puts $job "input_paths:"
puts $job {  - ['in/reference.v', 'in/reference.v.boxes']}
puts $job {  - ['in/netlist.v', 'in/reference.v.boxes']}
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: \[[join [lmap file $liberty_files { format '%s' $file }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job {clock: ['clk']}
puts $job "constants: {scan_en: 0}"
puts $job {hints: ['in/stages']}
puts $job "budget_wall_s: 600"
puts $job "report_json: equiv.json"
close $job
