# After the tree: SRAM clock pins, port budgets at the mean arrival, repair

set block [ord::get_db_block]

# Nets of a clock tree below a root net that reach register clock pins, short of any clock gate
proc register_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] || [string match DFF* $master]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Nets of a clock tree below a root net, with their drivers
proc tree_nets {root} {
  set found [list $root]
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
        lappend found [$output getNet]
        lappend pending [$output getNet]
      }
    }
  }
  return $found
}

# Partition insertion delay from its timing view
proc block_insertion {master_name} {
  foreach lib_file $::env(ADDITIONAL_LIBS) {
    if {![string match "*${master_name}_slow.lib" $lib_file]} {
      continue
    }
    set text [read [open $lib_file]]
    if {[regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
      return $value
    }
  }
  utl::error FLW 934 "No insertion delay for $master_name in ADDITIONAL_LIBS"
}

# Each partition clock pin joins the tree net whose driver's arrival plus the partition's
# own insertion delay comes nearest the mean register arrival, counting 0.5 ps a micron
# of the wire to the pin.
set partition_pins {}
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  if {[string match fakeregfile* [[[$iterm getInst] getMaster] getName]]} {
    lappend sram_pins $entry
  } else {
    lappend partition_pins $entry
  }
}
if {[llength $partition_pins]} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
foreach entry $partition_pins {
  lassign $entry iterm root_name
  set master_name [[[$iterm getInst] getMaster] getName]
  set target [expr {[mean_clock_arrival core_clk slow] - [block_insertion $master_name]}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 0
  foreach net [tree_nets [$block findNet $root_name]] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set pin [get_pins [$driver getName]]
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrival core_clk]} {
        continue
      }
      set corners [dict get $arrival core_clk]
      set corner [expr {[dict exists $corners slow] ? "slow" : [lindex [dict keys $corners] 0]}]
      set time [sta::time_sta_ui [dict get $corners $corner]]
      lassign [$driver getAvgXY] found x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([$block getDbUnitsPerMicron])}]
      set cost [expr {abs($time + 0.5 * $distance - $target)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 936 "No clock tree net found for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  utl::info FLW 935 "[[$iterm getInst] getName] on [$best getName], [format %.1f $best_cost] ps from a target arrival of [format %.1f $target] ps"
}

# Each SRAM clock pin joins the nearest leaf net of its own tree
foreach entry $sram_pins {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [register_leaf_nets $root] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    set best $root
  }
  $iterm connect $best
  utl::info FLW 932 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# Port budgets count from the mean arrival once the tree exists
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# axi_clk reaches the west column's few registers far sooner than core_clk reaches the
# die, and the two are timed as one synchronous pair, so its root is delayed to the mean
# core_clk arrival at the slow corner.
if {[llength [get_clocks -quiet axi_clk]]} {
  set port_net [[$block findBTerm axi_clk] getNet]
  set pin_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
  set micron [$block getDbUnitsPerMicron]
  set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron + 3}]
  set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron}]
  set step 0
  while {$step < 24} {
    set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
    if {$gap < 20} {
      break
    }
    set name axi_clk_delay_$step
    insert_buffer -net [$port_net getName] -buffer_cell BUFx4f_ASAP7_75t_L \
      -location [list $root_x $root_y] \
      -buffer_name $name -net_name ${name}_out
    set port_net [[$block findBTerm axi_clk] getNet]
    estimate_parasitics -placement
    incr step
  }
  utl::info FLW 933 "axi_clk delayed by $step buffers, [format %.1f $gap] ps short of the core_clk mean"
}

# Setup and hold repair, then legal places for the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
