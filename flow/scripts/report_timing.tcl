# Setup and hold at the slow corner on a placed database, with the worst paths by unit
# Environment: CHECK_ODB, CHECK_SDC, LIB_FILES, and CHECK_CLOCK_TREE once the tree is built.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source flow/scripts/wire_rc.tcl
estimate_parasitics -placement

# Summary
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The five worst paths in full
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1

# Worst endpoints grouped by the units they start and end in
proc unit_of {pin} {
  set parts [split [get_full_name $pin] /]
  if {[llength $parts] < 2} {
    return "(port)"
  }
  if {[llength $parts] == 2} {
    regsub {\$.*$} [lindex $parts 0] {} register
    regsub -all {\[[0-9]+\]$} $register {} register
    return "(top) $register"
  }
  return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 3)}]] /]
}
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack >= 0} {
    continue
  }
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  if {![info exists count($key)]} {
    set count($key) 0
    set worst($key) $slack
  }
  incr count($key)
  set worst($key) [expr {min($worst($key), $slack)}]
}
puts [format "\n%-100s %6s %9s" "start unit -> end unit" paths "worst ps"]
foreach key [lsort -command {apply {{a b} {upvar 1 worst worst; expr {$worst($a) < $worst($b) ? -1 : 1}}}} [array names count]] {
  puts [format "%-100s %6d %9.1f" $key $count($key) $worst($key)]
}
