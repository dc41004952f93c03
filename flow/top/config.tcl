# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { file join $platform_dir/lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set memories {fakeram_256x64 fakeram_256x128 fakeregfile_32x46}
set level aps
if {[info exists ::env(TOP_LEVEL)]} {
    set level $::env(TOP_LEVEL)
}
set slice_level aps_slice
if {[info exists ::env(SLICE_LEVEL)]} {
    set slice_level $::env(SLICE_LEVEL)
}
set build build/$level
if {[info exists ::env(TOP_BUILD)]} {
    set build $::env(TOP_BUILD)
}
set abstract build/${level}_abstract
set slice_build build/$slice_level
set sdc_file constraints/aps.sdc
set slice_sdc_file constraints/aps_slice.sdc
set thread_count 4

# OUTLINE
# The slices' places, the spine, the pin plan, the bands, the straps, the spares' grid, the bumps
# and the trunk's shape are the level's own.
source flow/top/levels/$level.tcl
source flow/top/outline.tcl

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
set channel_limit_um 10.0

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

# SPARE CELLS
# Each cluster has three tie cells for its 51 inputs. AO21 leads the gates, since a masked clear
# of the configuration block's status needs an AND-OR term for each lane and bit.
set spare_mix {
    INVx1_ASAP7_75t_L 4 NAND2x1_ASAP7_75t_L 4 NOR2x1_ASAP7_75t_L 3 AO21x1_ASAP7_75t_L 5
    OA21x2_ASAP7_75t_L 2 XOR2x1_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2 SDFHx1_ASAP7_75t_L 3
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_fanout 24
set spare_reach 30

# CORNERS
# From the clock tree on, repair sees the slow and the fast corner together,
# each with the slice's own view of that corner.
set corners {slow SS fast FF}

proc read_corner_libraries {} {
    define_corners {*}[dict keys $::corners]
    dict for {name corner} $::corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $name $lib
        }
        read_liberty -corner $name $::abstract/aps_slice_$name.lib
    }
}

# CLOCK TREE
# LVT buffers only, and wires priced as M5, on which the tree mostly runs. As in the slice, the
# tree is built to sign-off's 60 ps of slew, which holds at the typical corner, at SS. Built to
# 48 ps on the same placement, the top took 2,458 hold buffers, 1,322 of them at the output
# FIFO's entries, against 1,661 and 85.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_slew_aim 60

# REPAIR
# Hold is repaired to 10 ps beyond the 8 ps of uncertainty, once, on the extracted wires of the
# routed top: sign-off's 5 ps, 2 ps for the reroute and 3 ps by which flat timing read the return
# registers of the slices' outputs worse than the slice's view did at 800 ps. Ends that meet the margin are left as
# they are, where the default repair to 4 ps padded them as well and left the top at +11.4 ps. Repaired also after the tree and on global routes, release 1.3 took 3,139 buffers,
# and the input registers' paths came out tens of ps past the margin.
# On the 2:1 outline the tracker stands in a lower, longer stretch of the spine, and its
# product and angle paths came out 11 ps tighter. Setup is repaired to 20 ps, which gained
# 3 ps there.
set setup_margin 20

# At the default price of area the repair left the tracker's paths 20 to 40 ps short at 800 ps
# with the spine's rows more than half free, so 1% of the period is worth 20% of area.
set area_per_period 20

# The hold margin of the repair and of the power recovery is the level's own.
foreach setting {hold_margin recover_hold_margin} {
    if {![info exists $setting]} {
        error "flow/top/levels/$level.tcl sets no $setting"
    }
}

# POWER RECOVERY
# The reroute after the recovery cost the long return-to-gather wires up to 13 ps, which the
# rounds that give flavours back cannot take back from resized cells. The setup margin is set
# above sign-off's 20 ps by that much.
set recover_setup_margin 30

# FILL
set fill_cells {}
foreach vt {L R SL} {
    foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${fill}_ASAP7_75t_$vt
    }
}

# REPORTS
# Setup with scan_en low, as in the func mode, and hold with it free, which
# covers both modes, at each corner.
proc report_corner_slacks {stage} {
    foreach name [dict keys $::corners] {
        set_case_analysis 0 [get_ports scan_en]
        set setup [worst_slack -max -scene $name]
        set setup_total [total_negative_slack -max -scene $name]
        unset_case_analysis [get_ports scan_en]
        set hold [worst_slack -min -scene $name]
        set hold_total [total_negative_slack -min -scene $name]
        puts [format "%s: %s: setup %.1f ps (tns %.1f) with scan_en low, hold %.1f ps (tns %.1f)" \
            $stage $name $setup $setup_total $hold $hold_total]
    }
}
