# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { file join $platform_dir/lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set memories {fakeram_256x64 fakeram_256x128 fakeregfile_32x46}
set build build/aps
set abstract build/aps_abstract
set sdc_file constraints/aps.sdc
set slice_sdc_file constraints/aps_slice.sdc
set thread_count 4

# LIBRARIES
# The kit has two issues of the RVT FF simple cells: the one of the other
# groups (211120) is taken, so that every corner has one set of cells.
proc corner_libs {corner} {
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
            lappend files [lindex $found 0]
        }
    }
    return $files
}

# CELL CHOICE
# As in the slice: every flip-flop has a scan twin of the same drive and Vt,
# flip-flops stay LVT, and scan flip-flops come in only by the swap. The
# weakest cells are barred as in the platform, for pin access.
set dont_use_cells {
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
    DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
    *x1p*_ASAP7* *xp*_ASAP7*
}
set slvt_share_limit 25

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# SLICES
# An instance of aps_slice carries its lane as the last digit of its name
# (u_slice_<k>).
proc slice_index {inst} {
    if {![regexp {([0-7])[^0-9]*$} [$inst getName] -> index]} {
        error "no lane in the name [$inst getName]"
    }
    return $index
}
