source flow/top/config.tcl
source flow/top/checks.tcl
source flow/common/scan.tcl
set_thread_count $thread_count

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $abstract/aps_slice.lef
foreach lib [corner_libs SS] {
    read_liberty $lib
}
read_liberty $abstract/aps_slice_slow.lib
read_verilog $build/synth.v
link_design aps
read_constraints $sdc_file
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "aps_slice"} {
        dict set slices [slice_index $inst] $inst
    }
}
if {[lsort [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
    error "floorplan: slices [lsort [dict keys $slices]] found, not 0 to 7"
}

# OUTLINE
# The slices face a spine that holds all of the top's logic. The outline follows from the slice's
# LEF and the level's grid of slices: slices a channel apart along the spine, and the spine's
# depth between the two sides.
set slice_master [[dict get $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set site_width 0.054
set row_height 0.270
set outline [slice_outline $slice_width $slice_height $site_width $row_height]
lassign [dict get $outline die] die_width die_height
lassign [dict get $outline spine] spine_low spine_high

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SLICES
dict for {index inst} $slices {
    lassign [dict get $outline places $index] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# CHANNELS
# No logic between neighbouring slices.
foreach channel_box [dict get $outline channels] {
    create_blockage -region $channel_box
}

# ROWS AND TAPS
# Rows stay only in the spine, and 1.08 um clear of the slices. Pieces under 14 um, as in the
# channels across a row of slices, get no tap and are dropped. A row that runs past the spine's
# edges, as every row does beside a vertical spine, is cut back to the spine less that margin
# first, since a channel between slices stacked along such a spine is as wide as a slice and its
# piece would keep its taps. The tap insertion's own cut of a row that starts at a slice's edge
# left 7.02 um, not 1.08 um, on that side.
set row_halo 1.08
set spine_low_dbu [ord::microns_to_dbu [expr {$spine_low + $row_halo}]]
set spine_high_dbu [ord::microns_to_dbu [expr {$spine_high - $row_halo}]]
set cut_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set low [spine_across [$box xMin] [$box yMin]]
    set high [spine_across [$box xMax] [$box yMax]]
    if {$high <= $spine_low_dbu || $low >= $spine_high_dbu || ($low >= $spine_low_dbu && $high <= $spine_high_dbu)} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set site_count [expr {($spine_high_dbu - $spine_low_dbu) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $spine_low_dbu [$box yMin] $orient HORIZONTAL $site_count [$site getWidth]
    incr cut_rows
}
puts "floorplan: $cut_rows rows cut back to the spine"

# A row along the die's south or north edge would put its rail half outside the die, and that
# margin also gives the pins there room. Rows within it are taken out.
set die_box [$block getDieArea]
set edge_margin [ord::microns_to_dbu $row_halo]
set edge_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$die_box yMin] + $edge_margin || [$box yMax] > [$die_box yMax] - $edge_margin} {
        odb::dbRow_destroy $row
        incr edge_rows
    }
}
puts "floorplan: $edge_rows rows along the die's south and north edges taken out"

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $row_halo -halo_width_y $row_halo \
    -row_min_width 14

# SCAN FLIP-FLOPS
puts "floorplan: [swap_scan_flops] flip-flops swapped for scan flip-flops"

# PINS
# Each port goes on the edge that the level gives it, within the spine's span, and each slice's
# scan ports on the edge nearer that slice.
set edge_names $pin_edges
dict for {index edge} $slice_scan_edges {
    for {set chain 0} {$chain < 4} {incr chain} {
        set bit [expr {4 + 4 * $index + $chain}]
        dict lappend edge_names $edge "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
}
set edge_pin_count 0
dict for {edge names} $edge_names {
    set pins [get_ports $names]
    incr edge_pin_count [llength $pins]
    dict set edge_pins $edge $pins
}
if {$edge_pin_count != [llength [all_inputs]] + [llength [all_outputs]] - 3} {
    error "floorplan: $edge_pin_count edge pins do not cover the ports"
}
dict for {edge pins} $edge_pins {
    set_io_pin_constraint -pin_names $pins -region $edge:$spine_low-$spine_high
}

# The clock, the reset and the scan enable come in at the outer end of the channel that the level
# names.
lassign [dict get $clock_pins channel] first second
set channel_middle [expr {([spine_along {*}[lrange [dict get $outline places $first] 0 1]] + \
    [spine_along {*}[lrange [dict get $outline places $second] 0 1]] + \
    [spine_along $slice_width $slice_height]) / 2.0}]
set clock_edge [dict get $clock_pins edge]
set edge_across [dict get {top 1 right 1 bottom 0 left 0} $clock_edge]
set edge_across [expr {$edge_across ? [spine_across $die_width $die_height] : 0}]
dict for {name offset} [dict get $clock_pins offsets] {
    place_pin -pin_name $name -layer [dict get $clock_pins layer] \
        -location [spine_point [expr {$channel_middle + $offset}] $edge_across] -force_to_die_boundary
}
# The edge pins stay on M4 and M5. On M6 they met the ends of the M6 straps at the die edge, which
# left 55 spacing and short markers there.
place_pins -hor_layers {M4} -ver_layers {M5}

# LAUNCH AND RETURN REGISTERS
# Each slice has a port instance of its own in the RTL, which holds the
# registers that drive and receive its pins. The instance is found from the
# register that drives the slice's lane_valid pin, through any buffers or
# inverters, and all cells under its name stand in a band along the slice's
# port edge, so that every crossing is one short register-to-register path.
dict for {index inst} $slices {
    set net [[$inst findITerm lane_valid] getNet]
    set launch ""
    while {$launch eq "" && $net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] isSequential]} {
            set launch $cell
            break
        }
        set inputs {}
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    if {$launch eq "" || ![regexp {^(.*u_port[^.]*)\.} [$launch getName] -> scope]} {
        error "floorplan: no port instance drives [$inst getName]/lane_valid"
    }

    set box [$inst getBBox]
    set across [spine_across {*}[lrange [dict get $outline places $index] 0 1]]
    if {$across >= $spine_high} {
        set band_edges [list [expr {$spine_high - $port_band}] $spine_high]
    } else {
        set band_edges [list $spine_low [expr {$spine_low + $port_band}]]
    }
    set band_edges [lmap edge $band_edges { ord::microns_to_dbu $edge }]
    set band_box [list {*}[spine_point [spine_along [$box xMin] [$box yMin]] [lindex $band_edges 0]] \
        {*}[spine_point [spine_along [$box xMax] [$box yMax]] [lindex $band_edges 1]]]
    set region [odb::dbRegion_create $block region_slice_$index]
    odb::dbBox_create $region {*}$band_box
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region group_slice_$index]

    set members 0
    set registers 0
    foreach cell [$block getInsts] {
        if {[string first $scope. [$cell getName]] == 0} {
            $group addInst $cell
            incr members
            if {[[$cell getMaster] isSequential]} {
                incr registers
            }
        }
    }
    puts "floorplan: region_slice_$index holds $members cells of $scope, $registers of them sequential"
}

# POWER GRID
# Rails and M5/M6 straps feed the spine. M7 straps cross the spine and, in a
# grid of each slice's own, the slices' M6 supply pins, under an M8 and M9
# mesh that the bumps feed.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.6

# The slices draw nearly all of the power through their M6 pins, and at a
# pitch of 21.6 um on M8 and M9 their supply sagged by 4% of VDD at sign-off.
# Half the pitch takes the drop at the slices' pins down by about two fifths.
# The straps are 2.0 um wide, the widest that M8 allows, which takes another
# eighth off. A gap of 1.2 um keeps the wide-metal spacing of 1.0 um and
# leaves every strap's centre, and so every bump, where it was at 1.6 um.
set mesh_width 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing 1.2 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing 1.2 -pitch 10.8 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The kit's deck wants 45 nm between V6 cuts and pdngen packs them at 34,
# so the M6 to M7 arrays get a cut pitch of 78 nm. The M8 to M9 arrays need
# 114 nm for the same reason.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICE STRAPS
# The drop is judged with each slice's current entering at the middle of
# each of its M6 pins. With straps at one pitch over the whole die, the
# nearest strap of a net stood anywhere up to 5 um from that point, since
# the slices do not repeat at the strap pitch, and the run along M6 made a
# fifth of the drop. So each slice gets M7 straps of its own, placed from
# the slice's corner, with a pair centred on the middle of its pins. They
# repeat at the widest pitch up to 5.4 um that keeps every strap 0.5 um
# clear of the pins' ends, where a strap would meet a pin on a sliver too
# narrow for a via. The top's M7 straps are cut back to the spine and the
# channels.
set strap_layer [dict get $slice_straps layer]
set strap_width [dict get $slice_straps width]
set strap_spacing [dict get $slice_straps spacing]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set pin_ends {}
foreach pin [[$slice_master findMTerm VDD] getMPins] {
    foreach box [$pin getGeometry] {
        lappend pin_ends [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
    }
}
set pin_ends [lsort -real -unique $pin_ends]
set pin_ends [list [lindex $pin_ends 0] [lindex $pin_ends end]]
set pin_middle [expr {([lindex $pin_ends 0] + [lindex $pin_ends 1]) / 2.0}]

set strap_pitch ""
set clearance [dict get $slice_straps clearance]
for {set pitch [dict get $slice_straps widest]} {$pitch > 2 * $pair_width && $strap_pitch eq ""} \
    {set pitch [expr {$pitch - [dict get $slice_straps step]}]} {
    set clear 1
    foreach end $pin_ends {
        set phase [expr {fmod(abs($end - $pin_middle) + $pitch / 2, $pitch) - $pitch / 2}]
        if {abs($phase) < $pair_width / 2 + $clearance} {
            set clear 0
        }
    }
    if {$clear} {
        set strap_pitch $pitch
    }
}
if {$strap_pitch eq ""} {
    error "floorplan: no $strap_layer strap pitch keeps clear of the slices' pin ends"
}

# The search is symmetric about the pins' middle, so the pitch serves a slice mirrored about its
# vertical axis (MY) as well. Its pins' middle lies at the slice's width less the master's, so
# such slices get a grid of their own with that offset.
set strap_groups {}
dict for {index inst} $slices {
    dict lappend strap_groups [expr {[$inst getOrient] in {MY R180}}] [$inst getName]
}
dict for {mirrored names} $strap_groups {
    set middle [expr {$mirrored ? $slice_width - $pin_middle : $pin_middle}]
    set strap_offset [expr {fmod($middle - ($strap_width + $strap_spacing) / 2, $strap_pitch)}]
    if {[dict size $strap_groups] == 1} {
        set grid slices
        define_pdn_grid -name $grid -macro -cells aps_slice -voltage_domains CORE
    } else {
        set grid [expr {$mirrored ? "slices_mirrored" : "slices"}]
        define_pdn_grid -name $grid -macro -instances $names -voltage_domains CORE
    }
    puts [format "floorplan: slice %s straps of grid %s at a pitch of %.3f um from x = %.3f um" \
        $strap_layer $grid $strap_pitch $strap_offset]
    add_pdn_stripe -grid $grid -layer $strap_layer -width $strap_width -spacing $strap_spacing \
        -pitch $strap_pitch -offset $strap_offset
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8}
}
pdngen

# DIE EDGE
# pdngen runs the M9 straps, and the supply pins drawn on them, 9 nm past the die at both ends,
# which would put the top's pins outside its own outline in the LEF and the GDS. Every such
# shape is cut back to the die.
set die [$block getDieArea]
proc inside_die {box} {
    list [expr {max([$box xMin], [$::die xMin])}] [expr {max([$box yMin], [$::die yMin])}] \
        [expr {min([$box xMax], [$::die xMax])}] [expr {min([$box yMax], [$::die yMax])}]
}
proc outside_die {box} {
    expr {[inside_die $box] ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}
}
set trimmed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || ![outside_die $box]} continue
            set layer [$box getTechLayer]
            set shape [$box getWireShapeType]
            set clipped [inside_die $box]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $layer {*}$clipped $shape
            incr trimmed
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set boxes [$pin getBoxes]
            if {[llength [lmap box $boxes { expr {[outside_die $box] ? $box : [continue]} }]] == 0} continue
            set shapes [lmap box $boxes { list [$box getTechLayer] [inside_die $box] }]
            odb::dbBPin_destroy $pin
            set pin [odb::dbBPin_create $bterm]
            foreach shape $shapes {
                odb::dbBox_create $pin [lindex $shape 0] {*}[lindex $shape 1]
            }
            $pin setPlacementStatus FIRM
            incr trimmed
        }
    }
}
puts "floorplan: $trimmed supply shapes and pins cut back to the die"

# MESH PATCHES
# Where a channel between stacked slices falls between two pairs of M8 straps, pdngen joins the
# channel's M7 stubs to M9 through M8 patches of 0.5 um, whose VDD and VSS pieces stand 60 nm
# apart, under the M8 spacing rule. The stubs hang on the channel's M6 straps, which reach the
# spine's grid, so the patches are taken out with their vias and the pins drawn on them.
proc via_layers {box} {
    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}
proc within {box x0 y0 x1 y1} {
    expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}
}
set patches 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set pieces {}
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" &&
                min([$box getDX], [$box getDY]) < [ord::microns_to_dbu $mesh_width]} {
                lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                odb::dbSBox_destroy $box
                incr patches
            }
        }
        foreach piece $pieces {
            foreach box [$swire getWires] {
                if {[$box isVia] && "M8" in [via_layers $box] && [within $box {*}$piece]} {
                    odb::dbSBox_destroy $box
                }
            }
            foreach bterm [$net getBTerms] {
                foreach pin [$bterm getBPins] {
                    set kept {}
                    foreach box [$pin getBoxes] {
                        if {[[$box getTechLayer] getName] ne "M8" || ![within $box {*}$piece]} {
                            lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        }
                    }
                    if {[llength $kept] == [llength [$pin getBoxes]]} continue
                    odb::dbBPin_destroy $pin
                    if {[llength $kept]} {
                        set pin [odb::dbBPin_create $bterm]
                        foreach shape $kept {
                            odb::dbBox_create $pin {*}$shape
                        }
                        $pin setPlacementStatus FIRM
                    }
                }
            }
        }
    }
}
puts "floorplan: $patches M8 patches taken out"

# PIN EDGES
# Straps of the pin layer that end on an edge with pins stop the margin short of it, since the
# pins met the strap ends there in end-of-line and spacing faults. The rows are that far from the
# edge too, so nothing is left without a via.
set pin_layers {top M5 bottom M5 left M4 right M4}
set shortened 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            set clipped [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            foreach edge [dict keys $pin_edges] {
                if {[$layer getName] ne [dict get $pin_layers $edge]} continue
                switch $edge {
                    top    { if {[$box yMax] >= [$die yMax]} { lset clipped 3 [expr {[$die yMax] - $edge_margin}] } }
                    bottom { if {[$box yMin] <= [$die yMin]} { lset clipped 1 [expr {[$die yMin] + $edge_margin}] } }
                    right  { if {[$box xMax] >= [$die xMax]} { lset clipped 2 [expr {[$die xMax] - $edge_margin}] } }
                    left   { if {[$box xMin] <= [$die xMin]} { lset clipped 0 [expr {[$die xMin] + $edge_margin}] } }
                }
            }
            if {$clipped ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                set shape [$box getWireShapeType]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $layer {*}$clipped $shape
                incr shortened
            }
        }
    }
}
puts "floorplan: $shortened straps shortened at the pin edges"

# CHECKS
global_connect
check_supplies -floorplanning
check_macros
check_pins
write_db $build/floorplan.odb
write_def $build/floorplan.def
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um from %s = %.3f, channels %s um" \
    $die_width $die_height [expr {$spine_high - $spine_low}] [dict get {x y y x} $spine_axis] $spine_low \
    [join [lmap width $channel { format %.3f $width }] {, }]]
