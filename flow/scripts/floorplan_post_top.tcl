# After the top floorplan: scan flops, then the M7 corridors

source flow/scripts/scan_swap.tcl
source flow/scripts/corridors_top.tcl
