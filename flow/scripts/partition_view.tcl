# Partition timing view of one corner, and its abstract LEF
# Environment: VIEW_ODB, VIEW_SPEF (empty before routing), VIEW_CORNER, LIB_FILES, VIEW_DIR. One corner a session,
# because with several loaded the fast view takes the slow clock-to-output.

# Scan enable stays free, so that the view keeps the shift arcs for the top's shift mode
set ::env(PARTITION_VIEW) 1
set ::env(FLOW_SCAN_EN_FREE) 1
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  source flow/scripts/wire_rc.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc flow/sdm_partition/func.sdc
set_propagated_clock [all_clocks]

# The view carries the partition's own insertion delay; the top adds its tree's
set_clock_latency -source 0 [all_clocks]

set corner $::env(VIEW_CORNER)
write_timing_model -library_name sdm_partition_$corner \
  $::env(VIEW_DIR)/sdm_partition_$corner.lib
if {$corner eq "slow"} {
  set lef $::env(VIEW_DIR)/sdm_partition.lef
  write_abstract_lef -bloat_occupied_layers $lef

  source flow/scripts/lef_blockage.tcl
  if {$::env(VIEW_SPEF) eq ""} {
    block_layers $lef {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6}
  }
  widen_blockages $lef
}
report_clock_latency -include_internal_latency
