source flow/top/config.tcl
source flow/top/checks.tcl
set_thread_count $thread_count
set eco_build build/aps_eco
set edit_file eco/status_clear.edits

# LIBRARIES AND THE ROUTED TOP OF RELEASE 1.2
read_corner_libraries
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

set instances_before [llength [$block getInsts]]
set places_before {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# NETLIST EDITS
# Each line moves one pin of a spare, or of a status register's next-state gate, onto a net. A
# spare loses its mark once it is used. Every net that loses or gains a pin loses its wires, so
# that the router lays it again: the spares' ties, the old clear and the nets that now have new
# loads.
set touched {}
set edits 0
set used {}
set file [open $edit_file]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {[llength $line] != 3} {
        error "eco: a line of $edit_file that is not instance, pin and net: $line"
    }
    lassign $line inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
            error "eco: no net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
    }
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        dict set used $inst_name 1
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net_name $net
    incr edits
}
close $file
puts "eco: $edits pins moved, [dict size $used] spares used, [dict size $touched] nets touched"

# The old clear keeps its gates, which are left driving nothing, like a spare.
foreach net [dict values $touched] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] drives nothing now"
            $iterm disconnect
        }
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}

foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ROUTING OF THE TOUCHED NETS
# Only the touched nets lack wires, so the router lays those and leaves the rest as they are.
# They run on M2 to M5. On M2 and M3 alone the clear of bit 3 missed setup at SS by 15 ps, and
# the old clear, which bit 3's register leaves, has wires on M5, so M5 changes in any case.
set_routing_layers -signal M2-M5 -clock $clock_layers
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $eco_build/eco_drc.rpt -verbose 1
check_wiring
global_connect
check_supplies

# METAL ONLY
# No instance may be added, removed, resized or moved, fill and taps included.
if {[llength [$block getInsts]] != $instances_before} {
    error "eco: [llength [$block getInsts]] instances, not $instances_before"
}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $places_before [$inst getName]] || [dict get $places_before [$inst getName]] ne $now} {
        error "eco: [$inst getName] is new, resized or moved"
    }
}

write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog $eco_build/final.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_build/final.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $eco_build/final.spef
}
report_corner_slacks eco
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -through [get_pins -of_objects [get_nets eco_*]] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $eco_build/eco_paths.rpt
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -through [get_pins -of_objects [get_nets eco_*]] -digits 1 >> $eco_build/eco_paths.rpt
