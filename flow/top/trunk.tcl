# CLOCK TRUNK
# The clock enters at the outer end of a channel between slices and runs along it to a root
# buffer at the channel's mouth. From there one branch runs each way along the spine to a
# buffer between the two places of slices of its half, which drives a buffer beside each of
# the four slice clk pins of that half. The root also drives the top's own register tree, which
# the builder makes below one buffer beside it and balances to the slices' pins plus the
# insertion delay in their views. The level names the halves.
set trunk_root_cell BUFx24_ASAP7_75t_L
set trunk_half_cell BUFx16f_ASAP7_75t_L
set trunk_slice_cell BUFx12f_ASAP7_75t_L
set trunk_register_cell BUFx16f_ASAP7_75t_L
set trunk_layers M6-M7

proc trunk_buffer {name master_name x y input_net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    set_dont_touch [get_cells $name]
    return $net
}

proc build_clock_trunk {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set port [$block findBTerm clk]
    set clock_net [$port getNet]
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set port_along [spine_along [$port_box xCenter] [$port_box yCenter]]
    set port_across [spine_across [$port_box xCenter] [$port_box yCenter]]

    # slice pins by their place along the spine, and the spine's middle across it
    set ranks {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict lappend ranks [spine_along {*}[lrange [[$inst findITerm clk] getAvgXY] 1 2]] $inst
    }
    set rank_places [lsort -integer [dict keys $ranks]]
    if {[llength $rank_places] != 4 || [llength [concat {*}[dict values $ranks]]] != 8} {
        error "trunk: the slice clk pins stand in [llength $rank_places] places along the spine, not 4 of two"
    }
    lassign [spine_span] spine_low spine_high
    set spine_middle [expr {($spine_high + $spine_low) / 2}]

    set sinks {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
            $iterm disconnect
        }
    }

    # root and the top's register tree
    # The root stands at the channel's mouth, 2 um inside the spine, since no cell may stand in the
    # channel and the port's wire down to the centre of the spine gave 61 ps of slew at SS.
    set inward [expr {$port_across > $spine_middle ? -1 : 1}]
    set mouth [expr {$inward < 0 ? $spine_high : $spine_low}]
    set root_across [expr {$mouth + $inward * 2 * $micron}]
    set root_net [trunk_buffer clk_trunk_root $::trunk_root_cell \
        {*}[spine_point $port_along $root_across] $clock_net]
    set trunk_nets [list $clock_net $root_net]
    # A level may put delay buffers between the root and the register tree's own buffer, so that
    # the top's registers wait for the slices' registers without the builder's balancing.
    set register_feed $root_net
    set delays [expr {[info exists ::trunk_register_delays] ? $::trunk_register_delays : 0}]
    for {set stage 1} {$stage <= $delays} {incr stage} {
        set register_feed [trunk_buffer clk_trunk_register_delay_$stage $::trunk_register_cell \
            {*}[spine_point [expr {$port_along + $stage * 2 * $micron}] [expr {$root_across + $inward * 2 * $micron}]] \
            $register_feed]
        lappend trunk_nets $register_feed
    }
    set register_net [trunk_buffer clk_trunk_registers $::trunk_register_cell \
        {*}[spine_point $port_along [expr {$root_across + $inward * 2 * $micron}]] $register_feed]

    # halves and slice pins
    foreach half $::trunk_halves first {0 2} {
        set pair [lrange $rank_places $first [expr {$first + 1}]]
        set half_net [trunk_buffer clk_trunk_$half $::trunk_half_cell \
            {*}[spine_point [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}] $spine_middle] $root_net]
        lappend trunk_nets $half_net
        foreach along $pair {
            foreach slice [dict get $ranks $along] {
                # inside the spine, 2 um from the pin
                set pin_across [spine_across {*}[lrange [[$slice findITerm clk] getAvgXY] 1 2]]
                set side [expr {$pin_across < $spine_middle ? 1 : -1}]
                set slice_net [trunk_buffer clk_trunk_slice_[slice_index $slice] $::trunk_slice_cell \
                    {*}[spine_point $along [expr {$pin_across + $side * 2 * $micron}]] $half_net]
                [$slice findITerm clk] connect $slice_net
                lappend trunk_nets $slice_net
            }
        }
    }

    set registers 0
    foreach iterm $sinks {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            $iterm connect $register_net
            incr registers
        }
    }
    puts "trunk: 8 slice pins behind the trunk, $registers clock pins of the top on its register tree"

    # The builder leaves the trunk's own nets as they are.
    set_cts_config -skip_nets [get_nets [lmap net $trunk_nets { $net getName }]]
}

# The trunk's nets keep to the upper layers in every stage that routes.
proc trunk_routing {} {
    set block [ord::get_db_block]
    set names [list [[[$block findBTerm clk] getNet] getName]]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match clk_trunk_* $name] && $name ne "clk_trunk_registers"} {
            lappend names [[[$inst findITerm Y] getNet] getName]
        }
    }
    set delays [expr {[info exists ::trunk_register_delays] ? $::trunk_register_delays : 0}]
    if {[llength $names] != 12 + $delays} {
        error "trunk: [llength $names] trunk nets, not [expr {12 + $delays}]"
    }
    set_net_routing -layers $::trunk_layers [get_nets $names]
}
