# The view is named by its module. The configurations set level to the build's own level
# (aps_col_slice, say), so the two are kept apart.
set view_level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set source_dir $::env(HANDOFF_SOURCE)
set out_file $::env(HANDOFF_SDC)
set roles {slow SS typical TT fast FF}

if {$view_level eq "aps_slice"} {
    source flow/slice/config.tcl
} else {
    source flow/top/config.tcl
    source flow/top/checks.tcl
    set slice_views $::env(HANDOFF_ABSTRACT)
}

# LIBRARIES OF EVERY CORNER
# The port delays count from the register nearest the mean clock arrival at
# every corner, so all three corners are loaded to choose it.
define_corners {*}[dict keys $roles]
dict for {role corner} $roles {
    if {$view_level eq "aps_slice"} {
        foreach file [corner_liberty_files $corner] {
            read_liberty -corner $role $file
        }
    } else {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $role $lib
        }
        read_liberty -corner $role $slice_views/aps_slice_$role.lib
    }
}
read_db $source_dir/final.odb
foreach role [dict keys $roles] {
    read_spef -corner $role $source_dir/final.spef
}

# CONSTRAINTS OF ONE MODE
# As sign-off reads them: the mode named, the port drivers in, the tree built.
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(SDC_NO_DRIVERS)
set ::clock_tree_built 1
if {$view_level eq "aps_slice"} {
    read_constraints
} else {
    read_constraints $sdc_file
}

# PLAIN SDC
# The timer names the driving cell with its slow library, which no other corner
# has, so the library is taken out and the cell is found in whichever one is
# loaded. The memories' one view is read at each corner, and their derates are
# written once a corner, so a line repeated word for word is kept once. The
# numbers are in the kit's ps and fF, which set_units states after
# current_design, so that a timer whose libraries are in other units warns.
write_sdc $out_file.raw
set stream [open $out_file.raw]
set lines [split [read $stream] \n]
close $stream
file delete $out_file.raw
set kept {}
set seen {}
set unnamed 0
foreach line $lines {
    if {[string match set_driving_cell* $line] && [regsub { -library \S+} $line {} line]} {
        incr unnamed
    }
    if {[string match set_* $line] && [dict exists $seen $line]} {
        continue
    }
    dict set seen $line 1
    lappend kept $line
    if {[string match current_design* $line]} {
        lappend kept "set_units -time ps -capacitance fF"
    }
}
set stream [open $out_file w]
puts -nonewline $stream [join $kept \n]
close $stream
puts "sdc: $mode: [llength $kept] lines, $unnamed driving cells named without their library"
