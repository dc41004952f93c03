source flow/slice/config.tcl
open_stage pins

# TAPS
# Rows are cut back by the halo around every memory, which is the keep-out. Row pieces under
# 14 um would get no tap, so they are dropped and stay empty.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 across them and on M6 along them. The M6 straps are the
# block's supply pins, which the top's M7 straps cross. The M5 pitch of 1.35 um puts four
# straps of each net over the register file, whose own view gives it 6 mW. At 2.7 um its VSS
# pins met only two straps, and the drop there was 1.07% of the supply.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MEMORY GRID
# The memories have their supply on M4 straps, which the core's M5 straps cross.
define_pdn_grid -name memories -macro -default -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_supplies

save_stage pdn
