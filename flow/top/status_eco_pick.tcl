# Writes the edit list of the status clear change from the routed top of release 1.2: which spare
# cells make the new clear, which of their pins join which nets, and which pins of the status
# registers' next-state gates move to the new clears.
source flow/top/config.tcl
source flow/top/checks.tcl
read_db $build/final.odb
set block [ord::get_db_block]
set edit_file eco/status_clear.edits

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "pick: [$net getName] has no driver"
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# A net and the nets that buffers copy it to.
proc buffered {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            lappend nets {*}[buffered [pin_net [$iterm getInst] Y]]
        }
    }
    return $nets
}

# The gate behind a net, past buffers.
proc source_gate {net} {
    set inst [[driver $net] getInst]
    while {[is_buffer $inst]} {
        set inst [[driver [pin_net $inst A]] getInst]
    }
    return $inst
}

proc cone_gates {net depth} {
    set inst [[driver $net] getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        return {}
    }
    set gates [list $inst]
    if {$depth > 0} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend gates {*}[cone_gates [$iterm getNet] [expr {$depth - 1}]]
            }
        }
    }
    return [lsort -unique $gates]
}

proc fanin_lanes {net depth} {
    set inst [[driver $net] getInst]
    if {[regexp {u_ingress\.(input|skid)_data\\?\[([0-9]+)\\?\]} [$inst getName] -> kind bit]} {
        return [list [expr {$bit / 32}]]
    }
    if {[string match SDFH* [[$inst getMaster] getName]] || $depth == 0} {
        return {}
    }
    set lanes {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend lanes {*}[fanin_lanes [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $lanes]
}

# THE CLEAR OF RELEASE 1.2
# The four status registers' next states share one OAI21: its output is the inverted clear,
# its B input the configuration write and its A inputs the AND-OR gates of the lanes' hits on
# ERROR_CLEAR.
set flops {}
foreach bit {0 1 2 3} {
    set flop [$block findInst "u_config.status_error\[$bit\]\$_SDFF_PP0_"]
    if {$flop eq "NULL"} {
        error "pick: no status register $bit"
    }
    lappend flops $flop
}
foreach flop $flops {
    set gates {}
    foreach gate [cone_gates [pin_net $flop D] 4] {
        if {[string match OAI21* [[$gate getMaster] getName]]} {
            lappend gates $gate
        }
    }
    if {$flop eq [lindex $flops 0]} {
        set shared $gates
    } else {
        set shared [lmap gate $shared { expr {$gate in $gates ? $gate : [continue]} }]
    }
}
if {[llength $shared] != 1} {
    error "pick: [llength $shared] OAI21 gates are shared by the four status registers, not one"
}
set clear_gate [lindex $shared 0]
set not_clear [buffered [pin_net $clear_gate Y]]
set write [pin_net $clear_gate B]
puts "pick: clear from [$clear_gate getName], write [$write getName]"

# The pin of each register's next state that reads the inverted clear.
set keep_pins {}
foreach flop $flops bit {0 1 2 3} {
    set found {}
    foreach gate [cone_gates [pin_net $flop D] 2] {
        if {[is_buffer $gate]} {
            continue
        }
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] in $not_clear} {
                lappend found $iterm
            }
        }
    }
    if {[llength $found] != 1} {
        error "pick: status register $bit reads the clear at [llength $found] pins, not one"
    }
    lappend keep_pins [lindex $found 0]
}

# LANE HITS
# Each product of the AND-OR gates is one lane's hit, found by the lane of the input registers
# in its cone. A gate with a single-input last group carries the next gate of the chain there.
proc products {net} {
    set inst [[driver $net] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^AO([0-9]+)x} $master -> digits]} {
        return [list [list $net]]
    }
    set groups [split $digits ""]
    set found {}
    foreach count $groups letter {A B C D} {
        if {$count eq ""} break
        if {$count == 1 && $letter eq [lindex {A B C D} [expr {[llength $groups] - 1}]] && [llength $groups] > 1} {
            lappend found {*}[products [pin_net $inst $letter]]
        } else {
            set literals {}
            for {set index 1} {$index <= $count} {incr index} {
                lappend literals [pin_net $inst $letter$index]
            }
            lappend found $literals
        }
    }
    return $found
}

set hits {}
foreach pin {A1 A2} {
    foreach literals [products [pin_net $clear_gate $pin]] {
        set lanes {}
        foreach literal $literals {
            lappend lanes {*}[fanin_lanes $literal 8]
        }
        set lanes [lsort -unique $lanes]
        if {[llength $lanes] != 1} {
            error "pick: a product of the clear reads lanes $lanes"
        }
        dict set hits [lindex $lanes 0] $literals
    }
}
if {[lsort -integer [dict keys $hits]] ne {0 1 2 3 4 5 6 7}} {
    error "pick: the clear's products cover lanes [lsort [dict keys $hits]]"
}

# LANE DATA
# Bits 3 to 0 of each lane's configuration word, taken where the input multiplexer makes them,
# which is the source of the crossbar's current beat past its buffers.
proc lane_data {lane bit} {
    set index [expr {32 * $lane + $bit}]
    set flop [[ord::get_db_block] findInst "u_crossbar.current_beat\[$index\]\$_DFF_P_"]
    if {$flop eq "NULL"} {
        error "pick: no register of beat bit $index"
    }
    return [pin_net [source_gate [pin_net $flop D]] Y]
}

# ARRIVALS
# Each lane's literals are taken by their arrival at the slow corner, so that the latest one
# meets the fewest new gates.
read_corner_libraries
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build/final.spef
}
set_case_analysis 0 [get_ports scan_en]
proc arrival {net} {
    set iterm [driver $net]
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max]
}

# TAPS
# A net that gains a load is routed again, and its old wires go with it. The change routes on
# M2 to M5, so each signal is taken from the copy of it, among the source gate's output and the
# buffered copies behind it, that has no wire above M5 and arrives first.
set patch_layers {M1 M2 M3 M4 M5}

proc net_layers {net} {
    set wire [$net getWire]
    set layers {}
    if {$wire eq "NULL"} {
        return $layers
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
            dict set layers [$layer getName] 1
        }
    }
    return [dict keys $layers]
}

proc tap {net} {
    set best ""
    foreach copy [buffered [pin_net [source_gate $net] Y]] {
        set high [lmap layer [net_layers $copy] { expr {$layer in $::patch_layers ? [continue] : $layer} }]
        if {[llength $high]} {
            continue
        }
        if {$best eq "" || [arrival $copy] < [arrival $best]} {
            set best $copy
        }
    }
    if {$best eq ""} {
        error "pick: every copy of [$net getName] has wires above M5"
    }
    return $best
}

set write [tap $write]
dict for {lane literals} $hits {
    dict set hits $lane [lmap literal $literals { tap $literal }]
}
foreach lane {0 1 2 3 4 5 6 7} {
    foreach bit {0 1 2 3} {
        set data($lane,$bit) [tap [lane_data $lane $bit]]
    }
}
puts "pick: write from [$write getName]"

# NEW LOGIC
# Gates in order, each {kind output inputs}, inputs in pin order. A net named low stays on the
# cluster's tie, so an AO21 with B low and an OA21 with A2 low are AND2 gates. For lane k, L is
# its latest literal and early the AND of the others (OA21). Bit 3's register reads the clear
# three gates before its D, where the others read it one gate before, so bit 3 takes the
# shortest form:
#   x = early and data[3] (OA21), term = L and x, two lanes to a pair of AO21.
# Bit 0 ANDs the lane's whole hit with the data in a pair of AO21, and bits 1 and 2 do the same
# with three NAND2, so that the kinds in the clusters near the configuration block last out.
# Every bit then takes
#   keep = NOR2(pair 0, pair 2) and NOR2(pair 4, pair 6), or not write (AO21),
# so that the register keeps its value unless the write and one of its lanes clear it.
set gates {}
set not_write eco_not_write
lappend gates [list INV $not_write [list [$write getName]]]
dict for {lane literals} $hits {
    set ordered [lsort -real -decreasing -command {apply {{a b} {
        expr {[arrival $a] < [arrival $b] ? -1 : [arrival $a] > [arrival $b] ? 1 : 0}
    }}} $literals]
    set latest($lane) [[lindex $ordered 0] getName]
    set others [lmap net [lrange $ordered 1 end] { $net getName }]
    puts [format "pick: lane %d: latest %s at %.1f ps, then %s" $lane $latest($lane) \
        [arrival [lindex $ordered 0]] $others]
    switch [llength $others] {
        0 { set early($lane) "" }
        1 { set early($lane) [lindex $others 0] }
        2 {
            lappend gates [list OA21 eco_early_$lane [list [lindex $others 0] low [lindex $others 1]]]
            set early($lane) eco_early_$lane
        }
        default { error "pick: lane $lane's hit has [llength $literals] literals" }
    }
}

proc keep_tree {bit} {
    lappend ::gates [list NOR2 eco_none_low_$bit [list eco_pair_0_$bit eco_pair_2_$bit]]
    lappend ::gates [list NOR2 eco_none_high_$bit [list eco_pair_4_$bit eco_pair_6_$bit]]
    lappend ::gates [list AO21 eco_keep_$bit [list eco_none_low_$bit eco_none_high_$bit $::not_write]]
}

foreach lane {0 1 2 3 4 5 6 7} {
    set data_net [$data($lane,3) getName]
    if {$early($lane) eq ""} {
        set with_data($lane) $data_net
    } else {
        lappend gates [list OA21 eco_x_${lane}_3 [list $early($lane) low $data_net]]
        set with_data($lane) eco_x_${lane}_3
    }
}
foreach {even odd} {0 1 2 3 4 5 6 7} {
    lappend gates [list AO21 eco_term_${odd}_3 [list $latest($odd) $with_data($odd) low]]
    lappend gates [list AO21 eco_pair_${even}_3 [list $latest($even) $with_data($even) eco_term_${odd}_3]]
}
keep_tree 3

foreach lane {0 1 2 3 4 5 6 7} {
    if {$early($lane) eq ""} {
        set hit($lane) $latest($lane)
    } else {
        lappend gates [list AO21 eco_hit_$lane [list $early($lane) $latest($lane) low]]
        set hit($lane) eco_hit_$lane
    }
}
foreach bit {2 1 0} {
    foreach {even odd} {0 1 2 3 4 5 6 7} {
        if {$bit == 0} {
            lappend gates [list AO21 eco_term_${odd}_$bit [list $hit($odd) [$data($odd,$bit) getName] low]]
            lappend gates [list AO21 eco_pair_${even}_$bit [list $hit($even) [$data($even,$bit) getName] eco_term_${odd}_$bit]]
        } else {
            lappend gates [list NAND2 eco_term_${even}_$bit [list $hit($even) [$data($even,$bit) getName]]]
            lappend gates [list NAND2 eco_term_${odd}_$bit [list $hit($odd) [$data($odd,$bit) getName]]]
            lappend gates [list NAND2 eco_pair_${even}_$bit [list eco_term_${even}_$bit eco_term_${odd}_$bit]]
        }
    }
    keep_tree $bit
}

# SPARE CHOICE
# Each gate first takes the nearest free spare of its kind to the middle of its latest inputs,
# those within 30 ps of the latest, since a late input's wire is on the path that decides the
# clock. A new net is taken to arrive 40 ps after its gate's latest input. The gates choose in
# the order above, so that bit 3 chooses first. The last gate of each bit aims at its
# register's pin as well.
set free {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} {
        lassign [$inst getLocation] x y
        dict lappend free [string toupper $kind] [list $inst $x $y]
    }
}
set placed {}
set arrives {}
set chosen {}
foreach gate $gates {
    lassign $gate kind output inputs
    set points {}
    foreach input $inputs {
        if {$input eq "low"} {
            continue
        }
        if {[dict exists $placed $input]} {
            lappend points [list {*}[dict get $placed $input] [dict get $arrives $input]]
        } else {
            set net [$block findNet $input]
            lappend points [list {*}[lrange [[driver $net] getAvgXY] 1 2] [arrival $net]]
        }
    }
    set latest_input [tcl::mathfunc::max {*}[lmap point $points { lindex $point 2 }]]
    set late [lmap point $points { expr {[lindex $point 2] >= $latest_input - 30 ? $point : [continue]} }]
    if {[regexp {^eco_keep_([0-3])$} $output -> bit]} {
        lappend late [list {*}[lrange [[lindex $keep_pins $bit] getAvgXY] 1 2] $latest_input]
    }
    set target_x 0.0
    set target_y 0.0
    foreach point $late {
        set target_x [expr {$target_x + [lindex $point 0] / double([llength $late])}]
        set target_y [expr {$target_y + [lindex $point 1] / double([llength $late])}]
    }
    set best -1
    set best_distance 0
    set candidates [dict get $free $kind]
    for {set index 0} {$index < [llength $candidates]} {incr index} {
        lassign [lindex $candidates $index] inst x y
        set distance [expr {hypot($x - $target_x, $y - $target_y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0} {
        error "pick: no free $kind spare for $output"
    }
    lassign [lindex $candidates $best] inst x y
    dict set free $kind [lreplace $candidates $best $best]
    dict set placed $output [list $x $y]
    dict set arrives $output [expr {$latest_input + 40}]
    dict set chosen $output $inst
}

# IMPROVEMENT
# The new nets' length, each net the half perimeter of its driver and loads, is then cut by
# moving a gate to a free spare of its kind or swapping it with a gate of its kind, while any
# move shortens it. The data inputs arrive about 100 ps before the lanes' hits, so their nets
# count a third, and the nets of bit 3's clear, which has the least slack, count twice.
set net_points {}
foreach gate $gates {
    lassign $gate kind output inputs
    dict lappend net_points $output [list gate $output]
    foreach input $inputs {
        if {$input eq "low"} {
            continue
        }
        if {![dict exists $net_points $input]} {
            dict set net_points $input [list [list fixed {*}[lrange [[driver [$block findNet $input]] getAvgXY] 1 2]]]
        }
        dict lappend net_points $input [list gate $output]
    }
}
foreach iterm $keep_pins bit {0 1 2 3} {
    dict lappend net_points eco_keep_$bit [list fixed {*}[lrange [$iterm getAvgXY] 1 2]]
}
set data_nets {}
foreach lane {0 1 2 3 4 5 6 7} {
    foreach bit {0 1 2 3} {
        dict set data_nets [$data($lane,$bit) getName] 1
    }
}
set bit3_nets {}
foreach gate $gates {
    lassign $gate kind output inputs
    if {[string match *_3 $output]} {
        foreach net [concat [list $output] $inputs] {
            dict set bit3_nets $net 1
        }
    }
}
set gate_nets {}
dict for {net points} $net_points {
    foreach point $points {
        if {[lindex $point 0] eq "gate"} {
            dict lappend gate_nets [lindex $point 1] $net
        }
    }
}
proc net_length {net} {
    set xs {}
    set ys {}
    foreach point [dict get $::net_points $net] {
        if {[lindex $point 0] eq "gate"} {
            lassign [[dict get $::chosen [lindex $point 1]] getLocation] x y
        } else {
            lassign $point kind x y
        }
        lappend xs $x
        lappend ys $y
    }
    set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[dict exists $::data_nets $net]} {
        return [expr {$length / 3.0}]
    }
    if {[dict exists $::bit3_nets $net]} {
        return [expr {$length * 2.0}]
    }
    return $length
}
proc gates_length {outputs} {
    set nets {}
    foreach output $outputs {
        foreach net [dict get $::gate_nets $output] {
            dict set nets $net 1
        }
    }
    set total 0.0
    foreach net [dict keys $nets] {
        set total [expr {$total + [net_length $net]}]
    }
    return $total
}
set kinds {}
foreach gate $gates {
    dict lappend kinds [lindex $gate 0] [lindex $gate 1]
}
proc total_length {} {
    set total 0.0
    foreach net [dict keys $::net_points] {
        set total [expr {$total + [net_length $net]}]
    }
    return $total
}
puts [format "pick: new nets %.0f um after the first choice" [ord::dbu_to_microns [expr {round([total_length])}]]]
for {set pass 0} {$pass < 20} {incr pass} {
    set moves 0
    dict for {kind outputs} $kinds {
        foreach output $outputs {
            set before [gates_length [list $output]]
            set own [dict get $chosen $output]
            set best_gain 0.0
            set best_move {}
            foreach candidate [dict get $free $kind] {
                dict set chosen $output [lindex $candidate 0]
                set gain [expr {$before - [gates_length [list $output]]}]
                if {$gain > $best_gain + 1} {
                    set best_gain $gain
                    set best_move [list free $candidate]
                }
            }
            dict set chosen $output $own
            foreach other $outputs {
                if {$other eq $output} {
                    continue
                }
                set other_inst [dict get $chosen $other]
                set pair_before [gates_length [list $output $other]]
                dict set chosen $output $other_inst
                dict set chosen $other $own
                set gain [expr {$pair_before - [gates_length [list $output $other]]}]
                dict set chosen $output $own
                dict set chosen $other $other_inst
                if {$gain > $best_gain + 1} {
                    set best_gain $gain
                    set best_move [list swap $other]
                }
            }
            if {$best_move eq ""} {
                continue
            }
            incr moves
            if {[lindex $best_move 0] eq "free"} {
                set candidate [lindex $best_move 1]
                set rest [lmap entry [dict get $free $kind] { expr {$entry eq $candidate ? [continue] : $entry} }]
                lassign [$own getLocation] x y
                dict set free $kind [linsert $rest end [list $own $x $y]]
                dict set chosen $output [lindex $candidate 0]
            } else {
                set other [lindex $best_move 1]
                dict set chosen $output [dict get $chosen $other]
                dict set chosen $other $own
            }
        }
    }
    if {$moves == 0} {
        break
    }
}
puts [format "pick: new nets %.0f um after %d passes of moves" [ord::dbu_to_microns [expr {round([total_length])}]] $pass]

# EDIT LIST
set edits {}
foreach gate $gates {
    lassign $gate kind output inputs
    set inst [dict get $chosen $output]
    set pins [dict get {AO21 {A1 A2 B} OA21 {A1 A2 B} NOR2 {A B} NAND2 {A B} INV {A}} $kind]
    foreach pin $pins input $inputs {
        if {$input ne "low"} {
            lappend edits [list [$inst getName] $pin $input]
        }
    }
    lappend edits [list [$inst getName] Y $output]
}
foreach iterm $keep_pins bit {0 1 2 3} {
    lappend edits [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] eco_keep_$bit]
}

set file [open $edit_file w]
puts $file "# Generated by flow/top/status_eco_pick.tcl from the routed top of release 1.2."
puts $file "# instance pin net: the pin leaves its net (a spare's tie) and joins the net named, which"
puts $file "# is new where its name starts with eco_."
foreach edit $edits {
    puts $file [format "%-28s %-3s %s" {*}$edit]
}
close $file
puts "pick: [llength $gates] spares, [llength $edits] pins in $edit_file"
