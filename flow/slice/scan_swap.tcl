source flow/slice/config.tcl
open_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

# SCAN FLIP-FLOPS
# Each DFFHQNx<n> becomes the SDFHx<n> of the same Vt, which keeps D, CLK and QN. SE goes to
# scan_en. Until the chains are stitched, SI takes the flop's own D, so that the flop loads D
# whatever scan_en is and no pin floats.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
        lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
    }
}

foreach entry $flops {
    lassign $entry inst scan_master
    set master [$db findMaster $scan_master]
    if {$master eq "NULL"} {
        error "no scan twin $scan_master for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets D]
}
puts "scan swap: [llength $flops] flip-flops"

global_connect
check_supplies

save_stage scan
