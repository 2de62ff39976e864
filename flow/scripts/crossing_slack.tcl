# Worst setup and hold slack between axi_clk and core_clk, each way, at the top on the
# partitions' timing views, as the top's sign-off times it: the top's routed netlist
# and extracted parasitics from its sign-off output folder, each partition by its view.
# The integration notes read from these lines, and from flat timing's, how far the two
# clocks may part at their pins. A report, not a check: it fails only when it cannot run.
# Environment: CROSS_TOP (the top's sign-off output folder), CROSS_VIEW (the partition's
# view of the corner), CROSS_CORNER (the SPEF's corner name), CROSS_SDC (the revision's
# functional constraints), LIB_FILES.

foreach variable {CROSS_TOP CROSS_VIEW CROSS_CORNER CROSS_SDC LIB_FILES} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "CROSSING ERROR $variable is not set"
    exit 2
  }
}
set corner $::env(CROSS_CORNER)
set netlist $::env(CROSS_TOP)/layout/final.v
set spef $::env(CROSS_TOP)/parasitics/$corner.spef
foreach file [list $netlist $spef $::env(CROSS_VIEW) $::env(CROSS_SDC) flow/kearney_sdm/boundary.sdc] {
  if {![file readable $file]} {
    puts "CROSSING ERROR $file cannot be read"
    exit 2
  }
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(CROSS_VIEW)
read_verilog $netlist
link_design kearney_sdm
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(CROSS_SDC)
read_sdc flow/kearney_sdm/boundary.sdc
set_propagated_clock [all_clocks]

set found 0
foreach {from to} {axi_clk core_clk core_clk axi_clk} {
  foreach {delay check} {max setup min hold} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
      -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      puts "CROSSING views func $corner $from to $to $check: no path"
      continue
    }
    set end [lindex $ends 0]
    puts [format "CROSSING views func %s %s to %s %s %.1f from %s to %s" $corner $from $to $check \
      [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
    incr found
  }
}
exit [expr {$found == 4 ? 0 : 1}]
