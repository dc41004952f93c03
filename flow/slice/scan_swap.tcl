source flow/slice/config.tcl
source flow/common/scan.tcl
open_stage pdn

# SCAN FLIP-FLOPS
puts "scan swap: [swap_scan_flops] flip-flops"

global_connect
check_supplies

save_stage scan
