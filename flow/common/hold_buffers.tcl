# HOLD BUFFERS BY THE END THEY SERVE
# Each buffer that hold repair inserted is followed through buffers and inverters to the pins
# that it finally drives, and counted under the kind of those pins.
set database $::env(HOLD_DB)
read_db $database
set block [ord::get_db_block]

proc end_kinds {net depth} {
    set kinds {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {[string match fake* $name]} {
                lappend kinds memory
            } else {
                lappend kinds "slice pin"
            }
        } elseif {[string match SDFH* $name] && $pin eq "SI"} {
            lappend kinds "scan SI"
        } elseif {[$master isSequential]} {
            lappend kinds functional
        } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} $name]} {
            set out [$inst findITerm Y]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend kinds {*}[end_kinds [$out getNet] [expr {$depth - 1}]]
            }
        } else {
            lappend kinds functional
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend kinds "output port"
        }
    }
    return [lsort -unique $kinds]
}

set counts {}
set areas {}
set total 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    set master [$inst getMaster]
    set net [[$inst findITerm Y] getNet]
    set kinds [end_kinds $net 12]
    if {[llength $kinds] == 0} {
        set kinds [list "no load"]
    }
    set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
    dict incr counts $kind
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
    incr total
}
if {$total == 0} {
    error "hold buffers: none found in $database"
}
foreach kind [lsort [dict keys $counts]] {
    puts [format "hold buffers: %-12s %6d  %8.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "hold buffers: %-12s %6d" total $total]
