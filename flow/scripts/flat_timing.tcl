# Flat timing across both levels in sta: the top's final netlist with the partition's
# netlist linked into its four instances, each level with its own extracted parasitics.
# Environment: FLAT_TOP and FLAT_PARTITION (the sign-off output folders of the two levels),
# FLAT_CORNER (the SPEF's corner name), FLAT_MODE (func or shift), LIB_FILES,
# FLAT_FUNC_SDC (the revision's functional constraints; the base's if unset), and
# FLAT_BAD for a bad case: 'slew' sets a 10 ps transition limit, any other value adds 2 ns
# of setup uncertainty.

foreach variable {FLAT_TOP FLAT_PARTITION FLAT_CORNER FLAT_MODE LIB_FILES} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FLAT ERROR $variable is not set"
    exit 2
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_netlist $::env(FLAT_TOP)/layout/final.v
set partition_netlist $::env(FLAT_PARTITION)/layout/final.v
set top_spef $::env(FLAT_TOP)/parasitics/$corner.spef
set partition_spef $::env(FLAT_PARTITION)/parasitics/$corner.spef
foreach file [list $top_netlist $partition_netlist $top_spef $partition_spef] {
  if {![file readable $file]} {
    puts "FLAT ERROR $file cannot be read"
    exit 2
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design kearney_sdm

# Parasitics of each level; every partition copy takes the partition's own
read_spef $top_spef
foreach instance {u_partition_0 u_partition_1 u_partition_2 u_partition_3} {
  read_spef -path $instance $partition_spef
}

set ::clock_tree_built 1
# The ECO revision's functional constraints carry its own period; shift mode is the same
# in both revisions
set func_sdc flow/kearney_sdm/func.sdc
if {[info exists ::env(FLAT_FUNC_SDC)] && $::env(FLAT_FUNC_SDC) ne ""} {
  set func_sdc $::env(FLAT_FUNC_SDC)
}
if {![file readable $func_sdc]} {
  puts "FLAT ERROR $func_sdc cannot be read"
  exit 2
}
read_sdc [expr {$mode eq "func" ? $func_sdc : "flow/kearney_sdm/shift.sdc"}]
read_sdc flow/kearney_sdm/boundary.sdc
puts "FLAT constraints: [expr {$mode eq "func" ? $func_sdc : "flow/kearney_sdm/shift.sdc"}], period of core_clk\
  [get_property [get_clocks core_clk] period] ps" 
set_propagated_clock [all_clocks]
if {[info exists ::env(FLAT_BAD)]} {
  switch $::env(FLAT_BAD) {
    slew {set_max_transition 10 [current_design]}
    default {set_clock_uncertainty -setup 2000 [all_clocks]}
  }
}

# Summary, then the worst paths
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_tns
report_check_types -max_slew -max_capacitance -violators
# Slew and capacitance across the boundary: the top's sign-off on the partitions' views
# sees no limit at their pins' far side
set slew_pins [sta::max_slew_violation_count]
set cap_pins [sta::max_capacitance_violation_count]
# Worst slack of the paths between the two clocks, each way, reported and not judged:
# the integration notes read from them how far the clocks may part at their pins
foreach {from to} {axi_clk core_clk core_clk axi_clk} {
  foreach {delay check} {max setup min hold} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      puts "FLAT crossing $mode $corner $from to $to $check: no path"
      continue
    }
    set end [lindex $ends 0]
    puts [format "FLAT crossing %s %s %s to %s %s %.1f from %s to %s" $mode $corner $from $to $check \
      [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
}
set verdict [expr {$setup >= 0 && $hold >= 0 && $slew_pins == 0 && $cap_pins == 0 ? "PASS" : "FAIL"}]
puts [format "FLAT %s %s setup %.1f hold %.1f slew %d cap %d %s" $mode $corner $setup $hold \
  $slew_pins $cap_pins $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
