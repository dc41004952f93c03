# LEVEL, MODE AND CORNER
# One level, mode and corner a session, on a routed database with sign-off's extraction of that
# corner, against the committed constraints.
set module $::env(ENDPOINT_LEVEL)
set corner $::env(ENDPOINT_CORNER)
set mode $::env(ENDPOINT_MODE)
if {$module ni {aps_slice aps}} {
    error "endpoints: ENDPOINT_LEVEL is $module, not aps_slice or aps"
}
if {$corner ni {SS FF}} {
    error "endpoints: ENDPOINT_CORNER is $corner, not SS or FF"
}
if {$mode ni {func shift}} {
    error "endpoints: ENDPOINT_MODE is $mode, not func or shift"
}

# CORNER LIBRARIES
if {$module eq "aps"} {
    source flow/top/config.tcl
    set libraries [corner_libs $corner]
    foreach memory $memories {
        lappend libraries $platform_dir/lib/NLDM/$memory.lib
    }
    set slice_views $abstract
    if {[info exists ::env(ENDPOINT_VIEWS)]} {
        set slice_views $::env(ENDPOINT_VIEWS)
    }
    lappend libraries $slice_views/aps_slice_[dict get {SS slow FF fast} $corner].lib
} else {
    source flow/slice/config.tcl
    set libraries [corner_liberty_files $corner]
}
set_thread_count 4

# INPUTS
set signoff_dir build/signoff/$module
if {[info exists ::env(ENDPOINT_SIGNOFF)]} {
    set signoff_dir $::env(ENDPOINT_SIGNOFF)
}
set database build/$module/final.odb
if {[info exists ::env(ENDPOINT_DB)]} {
    set database $::env(ENDPOINT_DB)
}
set out_dir build/$module/endpoints
if {[info exists ::env(ENDPOINT_OUT)]} {
    set out_dir $::env(ENDPOINT_OUT)
}
set spef $signoff_dir/parasitics/$corner.spef
if {[info exists ::env(ENDPOINT_SPEF)]} {
    set spef $::env(ENDPOINT_SPEF)
}
foreach file [concat $libraries [list $database $spef $sdc_file]] {
    if {![file exists $file]} {
        error "endpoints: $file is missing"
    }
}

# VIEWS AND LAYOUT
# Where sign-off mended a kit file (the clock gates' falling arc), its copy is read.
foreach file $libraries {
    if {[file pathtype $file] eq "absolute" && [file exists $signoff_dir/liberty$file]} {
        set file $signoff_dir/liberty$file
    }
    read_liberty $file
}
read_db $database
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef
report_parasitic_annotation

# ENDPOINTS
# Setup at SS below the 10 ps margin, hold at FF below the 5 ps margin.
source flow/common/endpoints.tcl
file mkdir $out_dir
if {$corner eq "SS"} {
    write_endpoints max 10 $out_dir/$module-$mode-$corner-setup.tsv
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {input_pins} -digits 1 > $out_dir/$module-$mode-$corner-setup.rpt
} else {
    write_endpoints min 5 $out_dir/$module-$mode-$corner-hold.tsv
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {input_pins} -digits 1 > $out_dir/$module-$mode-$corner-hold.rpt
}
