# Clock insertion delay and skew of one level, from its final database and SPEF
# Environment: CLOCK_ODB, CLOCK_SPEF, CLOCK_SDC, LIB_FILES

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Register arrivals by clock, and the hardened blocks' clock pins
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [::clock_arrival::measure $name] found pins means
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      lappend times [sta::time_sta_ui $time]
    }
  }
  if {![llength $times]} {
    puts "CLOCK $name no registers"
    exit 1
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "CLOCK %s registers %d insertion min %.1f mean %.1f max %.1f skew %.1f ps" \
    $name [llength $times] $low $mean $high [expr {$high - $low}]]
}
foreach inst [get_cells -quiet -hierarchical *] {
  if {[get_property $inst ref_name] ne "sdm_partition"} {
    continue
  }
  set pin [get_pins [get_full_name $inst]/core_clk]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $arrival {
    dict for {corner time} $corners {
      puts [format "BLOCK %s %s pin arrival %.1f ps" [get_full_name $inst] $clock [sta::time_sta_ui $time]]
    }
  }
}
report_clock_latency -include_internal_latency
