# JOB FILE
# The netlist is compared with scan_en held low, since its scan multiplexers and chains are not
# in the RTL. The stages of synthesis guide the proof. Settings adds the keys that differ
# between the levels.
proc write_equiv_job {job_dir design liberty_files settings} {
    set job [open $job_dir/job.yaml w]
    puts $job "input_paths:"
    puts $job {  - ['in/reference.v', 'in/reference.v.boxes']}
    puts $job {  - ['in/netlist.v', 'in/reference.v.boxes']}
    puts $job "verilog_design1_top: '$design'"
    puts $job "verilog_design2_top: '$design'"
    puts $job "liberty_files: \[[join [lmap file $liberty_files { format '%s' $file }] {, }]\]"
    puts $job "mode: replace"
    puts $job "coarse_cells: true"
    puts $job {clock: ['clk']}
    puts $job "constants: {scan_en: 0}"
    puts $job {hints: ['in/stages']}
    dict for {key value} $settings {
        puts $job "$key: $value"
    }
    puts $job "report_json: equiv.json"
    close $job
}
