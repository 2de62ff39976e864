# After the tree: SRAM clock pins, port budgets at the mean arrival, repair

# The sign-off SDC procedures give the mean clock arrival before the SDC is read again
source /opt/signoff/sdc.tcl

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

# Each partition clock pin is fed from the tree net whose arrival, plus a repeated wire to
# the pin and the partition's own insertion delay, comes nearest the mean register arrival.
# The wire gets a BUFx12 every 100 um or less, each segment counted as 25 ps and
# 0.0028 ps a square micron. Hung on the tree directly, four such wires on a net near the
# root delayed every register by 220 ps.
proc wire_delay {distance} {
  set segments [expr {max(1, int(ceil($distance / 100.0)))}]
  return [expr {25.0 * $segments + 0.0028 * $distance * $distance / $segments}]
}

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
set micron [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach entry $partition_pins {
  lassign $entry iterm root_name
  set master_name [[[$iterm getInst] getMaster] getName]
  set target [expr {[mean_clock_arrival core_clk slow] - [block_insertion $master_name]}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 0
  foreach net [tree_nets [$block findNet $root_name]] {
    if {[string match *_clock_repeater* [$net getName]]} {
      continue
    }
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
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($micron)}]
      set cost [expr {abs($time + [wire_delay $distance] - $target)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_x $x
        set best_y $y
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 936 "No clock tree net found for [[$iterm getInst] getName]"
  }

  # Repeaters along the L from the net's driver, first along x, then along y
  set segments [expr {max(1, int(ceil($best_distance / 100.0)))}]
  set span_x [expr {$pin_x - $best_x}]
  set span_y [expr {$pin_y - $best_y}]
  set total [expr {abs($span_x) + abs($span_y)}]
  set net $best
  set name [string map {/ _} [[$iterm getInst] getName]]_clock_repeater
  for {set index 0} {$index < $segments} {incr index} {
    set along [expr {$total * $index / double($segments)}]
    if {$along <= abs($span_x)} {
      set x [expr {$best_x + ($span_x < 0 ? -$along : $along)}]
      set y $best_y
    } else {
      set x $pin_x
      set rest [expr {$along - abs($span_x)}]
      set y [expr {$best_y + ($span_y < 0 ? -$rest : $rest)}]
    }
    set buffer [odb::dbInst_create $block $buffer_master ${name}_$index]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_${index}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  $iterm connect $net
  estimate_parasitics -placement
  utl::info FLW 935 "[[$iterm getInst] getName] on [$best getName] through $segments repeaters,\
    [format %.1f $best_cost] ps from a target arrival of [format %.1f $target] ps"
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
  # The chain grows in rounds of half the buffers that the delay measured so far calls
  # for, because each measurement times the whole die at two corners, and one buffer's
  # delay measured alone was a third short of the chain's average (T5: 46 buffers, 280
  # ps past the mean).
  set step 0
  proc delay_axi_root {count root_x root_y} {
    upvar step step
    for {set i 0} {$i < $count} {incr i} {
      set port_net [[[ord::get_db_block] findBTerm axi_clk] getNet]
      set name axi_clk_delay_$step
      insert_buffer -net [$port_net getName] -buffer_cell BUFx2_ASAP7_75t_L \
        -location [list $root_x $root_y] \
        -buffer_name $name -net_name ${name}_out
      incr step
    }
    estimate_parasitics -placement
  }
  set core_mean [mean_clock_arrival core_clk slow]
  set start_gap [expr {$core_mean - [mean_clock_arrival axi_clk slow]}]
  set gap $start_gap
  set count 1
  while {$gap >= 20 && $step < 80} {
    delay_axi_root $count $root_x $root_y
    set gap [expr {$core_mean - [mean_clock_arrival axi_clk slow]}]
    set per_buffer [expr {max(5.0, ($start_gap - $gap) / $step)}]
    set count [expr {max(1, int($gap / $per_buffer / 2))}]
  }
  utl::info FLW 933 "axi_clk delayed by $step buffers, [format %.1f $gap] ps short of the core_clk mean"
}

# The tree before repair, kept for reading its arrivals and skew
write_db $::env(RESULTS_DIR)/4_0_tree.odb

# Setup and hold repair, then legal places for the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
