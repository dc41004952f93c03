lassign $argv job_dir
set rtl_files [lrange $argv 1 end]
source flow/slice/config.tcl
source tools/equiv_job.tcl

# REFERENCE
read_liberty $liberty_files
read_rtl -top $design {*}$rtl_files
write_reference $job_dir/reference.v

# JOB
write_equiv_job $job_dir $design $liberty_files [dict create golden_x free budget_wall_s 600]
