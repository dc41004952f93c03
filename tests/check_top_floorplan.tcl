source flow/top/config.tcl
source flow/top/checks.tcl
source flow/common/spares.tcl

set def_file $build/place.def
if {[info exists ::env(CHECK_DEF)]} {
    set def_file $::env(CHECK_DEF)
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $abstract/aps_slice.lef
read_def $def_file

# Every check runs, and the script fails after them if any of them found a fault.
set misses 0
foreach check {check_macros check_pins check_slvt_share} {
    if {[catch {$check} message]} {
        puts "MISS: $message"
        incr misses
    }
}

# LAYERS
# The top routes up to M7, and the slices' straps and the mesh stand on M7 to M9.
if {$signal_layers ne "M2-M7" || [dict get $slice_straps layer] ne "M7"} {
    puts "MISS: signal layers $signal_layers and slice straps on [dict get $slice_straps layer]"
    incr misses
}

# SPARE CELLS
# Spares come in after global placement, so a floorplan has none to judge.
if {[llength [spare_instances]]} {
    foreach fault [report_spares $level [expr {$spare_columns * $spare_rows}] $spare_mix $spare_reach] {
        puts "MISS: $fault"
        incr misses
    }
} else {
    puts "spares: none yet in $def_file"
}

# CLOCK TREE
# Buffers and inverters between the clk port and the clock pins, the trunk included, counted down
# through the clock gates. A level with a limit is held to it once the tree is built.
set tree_buffers 0
set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
set seen {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            incr tree_buffers
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend nets [[$inst findITerm GCLK] getNet]
        }
    }
}
puts "clock tree: $tree_buffers buffers and inverters from clk to the clock pins"
if {[info exists tree_buffer_limit] && $tree_buffers > $tree_buffer_limit} {
    puts "MISS: the clock tree holds $tree_buffers buffers, over the limit of $tree_buffer_limit"
    incr misses
}

if {$misses} {
    puts "top floorplan check: $misses faults in $def_file against the level $level"
    exit 1
}
puts "top floorplan check: $def_file holds to the level $level"
