# After global placement: scan chains, and supplies for the port buffers

source flow/scripts/scan_stitch.tcl
global_connect
