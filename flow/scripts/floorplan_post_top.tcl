# After the top floorplan: scan flops, the M7 corridors and the band fence

source flow/scripts/scan_swap.tcl
source flow/scripts/corridors_top.tcl
source flow/scripts/fence_top.tcl
