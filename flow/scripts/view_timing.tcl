# Liberty timing model of a level at one corner
# Environment: VIEW_ODB, VIEW_SPEF, VIEW_SDC, VIEW_CORNER, LIB_FILES, VIEW_DIR. One corner a
# session, because with several loaded the fast model takes the slow clock-to-output.

# The mode's SDC leaves out the port driver under these names, since write_timing_model
# would add its delay to every arc from an input. Scan enable stays free, so that the model
# keeps the shift arcs.
set ::env(PARTITION_VIEW) 1
set ::env(TIMING_VIEW) 1
set ::env(FLOW_SCAN_EN_FREE) 1

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The model carries the level's own insertion delay; its user adds the tree outside
set_clock_latency -source 0 [all_clocks]

set name [[ord::get_db_block] getName]
set corner $::env(VIEW_CORNER)
set dir $::env(VIEW_DIR)

# Driver left out
set probe $dir/${name}_$corner.probe.sdc
write_sdc -no_timestamp $probe
set file [open $probe]
set constraints [read $file]
close $file
file delete $probe
if {[string first set_driving_cell $constraints] >= 0} {
  error "$::env(VIEW_SDC) keeps its port driver in a timing view"
}

write_timing_model -library_name ${name}_$corner $dir/${name}_$corner.lib
report_clock_latency -include_internal_latency
