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
# Two rows of four slices face a spine that holds all of the top's logic.
# The outline follows from the slice's LEF: the width from four slices and
# three channels, the height from two slices and the spine.
set slice_master [[dict get $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set site_width 0.054
set row_height 0.270

# A channel of 4.32 um is a whole number of sites (0.054) and of M5 tracks
# (0.048), so every slice lands on both grids. It carries only the clock and
# reset feed and the supply straps.
set channel 4.320

# The spine is 172 rows (46.44 um), which keeps the lengthwise nets at the
# fullest cut near half of the M4 tracks. The row count is 4 modulo 8, as is
# the slice's, so that the upper row stands on the M4 track pitch.
set spine_rows 172
set spine_bottom [expr {ceil($slice_height / $row_height) * $row_height}]
set spine_top [expr {$spine_bottom + $spine_rows * $row_height}]
set die_width [expr {ceil((4 * $slice_width + 3 * $channel) / $site_width) * $site_width}]
set die_height [expr {ceil(($spine_top + $slice_height) / $row_height) * $row_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SLICES
# Slices 0 to 3 stand in the upper row from west to east, R0 with their
# ports on the south edge. Slices 4 to 7 stand below them, mirrored (MX) so
# that their ports face north. Both rows face the spine.
dict for {index inst} $slices {
    set x [expr {($index % 4) * ($slice_width + $channel)}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $spine_top] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x 0] -orientation MX
    }
    $inst setPlacementStatus FIRM
}

# CHANNELS
# No logic between neighbouring slices, in either row.
foreach column {1 2 3} {
    set x_right [expr {$column * ($slice_width + $channel)}]
    set x_left [expr {$x_right - $channel}]
    create_blockage -region [list $x_left 0 $x_right $spine_bottom]
    create_blockage -region [list $x_left $spine_top $x_right $die_height]
}

# ROWS AND TAPS
# Rows stay only in the spine. Pieces under 14 um, as in the channels, get
# no tap and are dropped.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 1.08 \
    -row_min_width 14

# SCAN FLIP-FLOPS
puts "floorplan: [swap_scan_flops] flip-flops swapped for scan flip-flops"

# PINS
# The input stream enters on the spine's west edge and the output stream
# leaves on its east edge. The error bits leave on the west edge beside the
# configuration that sets them, and the tracker's strobe on the east edge.
#
# The slices' scan ports are timed at the functional period too, since the
# slice's view keeps its scan arcs whatever scan_en holds. A slice's chain
# ends about 240 ps after the clock edge, so each slice's scan inputs and
# outputs are on the edge nearer that slice. From the far end of the spine
# the outputs missed by 155 ps. The top's own chains run from west to east.
set west_names {s_axis_* status_error* scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
set east_names {m_axis_* status_corr_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
for {set index 0} {$index < 8} {incr index} {
    for {set chain 0} {$chain < 4} {incr chain} {
        set bit [expr {4 + 4 * $index + $chain}]
        if {$index % 4 < 2} {
            lappend west_names "scan_in\[$bit\]" "scan_out\[$bit\]"
        } else {
            lappend east_names "scan_in\[$bit\]" "scan_out\[$bit\]"
        }
    }
}
set west_pins [get_ports $west_names]
set east_pins [get_ports $east_names]
if {[llength $west_pins] + [llength $east_pins] != [llength [all_inputs]] + [llength [all_outputs]] - 3} {
    error "floorplan: [llength $west_pins] west and [llength $east_pins] east pins do not cover the ports"
}
set_io_pin_constraint -pin_names $west_pins -region left:$spine_bottom-$spine_top
set_io_pin_constraint -pin_names $east_pins -region right:$spine_bottom-$spine_top

# The clock, the reset and the scan enable reach every part of the die, so
# they come in at the north end of the centre channel, the boundary point
# nearest the middle of the spine, where their trees start.
set centre [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $centre $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre - 1.0}] $die_height] -force_to_die_boundary
place_pin -pin_name scan_en -layer M5 -location [list [expr {$centre + 1.0}] $die_height] -force_to_die_boundary
# The edge pins stay on M4. On M6 they met the ends of the M6 straps at the
# die edge, which left 55 spacing and short markers there.
place_pins -hor_layers {M4} -ver_layers {M5}

# LAUNCH AND RETURN REGISTERS
# Each slice has a port instance of its own in the RTL, which holds the
# registers that drive and receive its pins. The instance is found from the
# register that drives the slice's lane_valid pin, through any buffers or
# inverters, and all cells under its name stand in a band of 16 rows along
# the slice's port edge, so that every crossing is one short
# register-to-register path.
set band [expr {16 * $row_height}]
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
    if {$index < 4} {
        set y_top $spine_top
        set y_bottom [expr {$spine_top - $band}]
    } else {
        set y_bottom $spine_bottom
        set y_top [expr {$spine_bottom + $band}]
    }
    set region [odb::dbRegion_create $block region_slice_$index]
    odb::dbBox_create $region [$box xMin] [ord::microns_to_dbu $y_bottom] [$box xMax] [ord::microns_to_dbu $y_top]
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
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.2 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.2 -pitch 10.8 -offset 5.4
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
set strap_width 0.544
set strap_spacing 0.48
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
for {set pitch 5.4} {$pitch > 2 * $pair_width && $strap_pitch eq ""} {set pitch [expr {$pitch - 0.064}]} {
    set clear 1
    foreach end $pin_ends {
        set phase [expr {fmod(abs($end - $pin_middle) + $pitch / 2, $pitch) - $pitch / 2}]
        if {abs($phase) < $pair_width / 2 + 0.5} {
            set clear 0
        }
    }
    if {$clear} {
        set strap_pitch $pitch
    }
}
if {$strap_pitch eq ""} {
    error "floorplan: no M7 strap pitch keeps clear of the slices' pin ends"
}
set strap_offset [expr {fmod($pin_middle - ($strap_width + $strap_spacing) / 2, $strap_pitch)}]
puts [format "floorplan: slice M7 straps at a pitch of %.3f um from x = %.3f um" $strap_pitch $strap_offset]

define_pdn_grid -name slices -macro -cells aps_slice -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}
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

# CHECKS
global_connect
check_supplies -floorplanning
check_macros
write_db $build/floorplan.odb
write_def $build/floorplan.def
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um from y = %.3f, channels %.3f um" \
    $die_width $die_height [expr {$spine_top - $spine_bottom}] $spine_bottom $channel]
