lassign $argv job_dir netlist slice_lib
set rtl_files [lrange $argv 3 end]
source flow/top/config.tcl
source tools/equiv_job.tcl

# LIBRARIES
# The slice is a cell of its own Liberty view, so it is a box in both designs
# and is compared at its pins.
set liberty_files [corner_libs SS]
file copy -force $slice_lib $job_dir/aps_slice.lib
lappend liberty_files [file normalize $job_dir/aps_slice.lib]
foreach lib $liberty_files {
    read_liberty $lib
}

# REFERENCE
# scan_out leaves both designs, since the top's own chains (scan_out[3:0])
# exist only in the netlist.
read_rtl -top aps {*}$rtl_files
remove_ports scan_out
write_reference -findings $job_dir/reference.findings $job_dir/reference.v

# UNDEFINED VALUES
# The job takes an x of the reference as any value. The reference may hold x
# in two places only: the output FIFO's read past its 19 entries (a read
# pointer of 19 to 31, which the pointers never reach) and the default of the
# count's mux, which the register's enable never takes. Any other x stops the
# run, so that it is looked at before it can hide a difference.
set file [open $job_dir/reference.findings r]
set unknowns [lsort [lmap line [split [read $file] \n] {
    if {![string match {x *} $line]} continue
    string range $line 2 end
}]]
close $file
set expected [lsort {{Index in aps} {u_out_fifo.head} {Const in aps}}]
if {$unknowns ne $expected} {
    error "x in the reference at: [join $unknowns {, }]; expected only at: [join $expected {, }]"
}
set file [open $job_dir/reference.v r]
set constants [regexp -all {'bx+\)} [read $file]]
close $file
if {$constants != 2} {
    error "the reference holds $constants constants of x, where 2 are expected"
}

# NETLIST
# A copy of the netlist keeps scan_out as a wire, so that its chains stay in
# place but are not compared.
set file [open $netlist r]
set text [read $file]
close $file
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
if {[regsub -all {\n\s*scan_out,} $header {} header] != 1} {
    error "scan_out is not in the port list of $netlist"
}
if {[regsub -all {\n\s*output\s+\[35:0\]\s+scan_out;} $body "\n wire \[35:0\] scan_out;" body] != 1} {
    error "scan_out is not declared as an output in $netlist"
}
set file [open $job_dir/netlist.v w]
puts -nonewline $file $header$body
close $file

# JOB
# The job takes an x of the reference as any value, as checked above.
write_equiv_job $job_dir aps $liberty_files [dict create \
    golden_x dont_care threads $thread_count budget_wall_s 300 budget_rss_gb 8]
