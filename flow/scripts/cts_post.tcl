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

# Regions of the top's tree: each region root (see the script before the tree) gets a
# delay chain ahead of it until its registers' mean arrival at the slow corner is within
# 15 ps of the mean of all registers. The tree builder balances the three roots as
# sinks, not their trees: in T5 the west column's registers came at 550 to 575 ps
# against a mean of 720, and the pilot unit's clock gate there at 285 ps, which cost its
# enable, launched in the band, 133 ps of setup.
if {[info exists ::env(CTS_REGION_ROOTS)]} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  set low ""
  set high ""
  set west ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sdm_partition"} {
      continue
    }
    set box [$inst getBBox]
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
  }
  proc region_of {x y low high west} {
    if {$y >= $high} {
      return band
    } elseif {$y <= $low} {
      return strip
    } elseif {$x < $west} {
      return column
    }
    return [expr {$y - $low > $high - $y ? "band" : "strip"}]
  }
  # Mean slow arrival of the root clock's registers in each region, and over all
  proc region_means {clock low high west} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set sums {}
    set counts {}
    set total 0.0
    set count 0
    dict for {pin corners} [dict get $latencies $clock] {
      if {![dict exists $corners slow]} {
        continue
      }
      set time [sta::time_sta_ui [dict get $corners slow]]
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $low $high $west]
      dict incr counts $region
      dict set sums $region [expr {([dict exists $sums $region] ? [dict get $sums $region] : 0.0) + $time}]
      set total [expr {$total + $time}]
      incr count
    }
    set means [dict create all [expr {$total / $count}]]
    dict for {region sum} $sums {
      dict set means $region [expr {$sum / [dict get $counts $region]}]
    }
    return $means
  }
  set clock $::env(CTS_REGION_ROOTS)
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set means [region_means $clock $low $high $west]
  foreach region {column strip band} {
    set root [$block findInst ${region}_clock_root]
    if {$root eq "NULL" || ![dict exists $means $region]} {
      continue
    }
    set start_gap [expr {[dict get $means all] - [dict get $means $region]}]
    set gap $start_gap
    set added 0
    set count [expr {max(1, int($gap / 40.0))}]
    lassign [$root getLocation] root_x root_y
    while {$gap >= 15 && $added < 40} {
      for {set i 0} {$i < $count} {incr i} {
        set buffer [odb::dbInst_create $block $delay_master ${region}_clock_delay_$added]
        set net [odb::dbNet_create $block ${region}_clock_delay_${added}_out]
        $net setSigType CLOCK
        set input [$root findITerm A]
        set feed [$input getNet]
        $input disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $input connect $net
        $buffer setLocation $root_x $root_y
        $buffer setPlacementStatus PLACED
        incr added
      }
      estimate_parasitics -placement
      set means [region_means $clock $low $high $west]
      set gap [expr {[dict get $means all] - [dict get $means $region]}]
      set per_buffer [expr {max(5.0, ($start_gap - $gap) / $added)}]
      set count [expr {max(1, int($gap / $per_buffer / 2))}]
    }
    utl::info FLW 939 "Clock region $region: $added delay buffers, [format %.1f $gap] ps short of the mean ([format %.1f [dict get $means all]] ps)"
  }
}

# Clock gates: each gets a delay chain ahead of its clock pin until its registers' mean
# arrival at the slow corner is within 15 ps of their clock's mean. The tree builder
# takes a gate's clock pin as a sink and builds the gated tree below it, so a gate whose
# registers are spread wide stands early: in T5 the pilot unit's gate, in the west
# column with 212 registers over the column and the strip, was clocked at 285 ps and its
# registers came at 594 to 713 ps (mean 673 against 730), which cost the gate's enable
# that difference in setup.
proc gated_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        lappend sinks [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}
proc register_times {} {
  set times {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} {
        dict set times [get_full_name $pin] [list $clock [sta::time_sta_ui [dict get $corners slow]]]
      }
    }
  }
  return $times
}
proc gate_gap {gate} {
  set times [register_times]
  set sums {}
  set counts {}
  dict for {pin entry} $times {
    lassign $entry clock time
    dict incr counts $clock
    dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + $time}]
  }
  set total 0.0
  set count 0
  set clock ""
  foreach sink [gated_sinks [[$gate findITerm GCLK] getNet]] {
    if {[dict exists $times $sink]} {
      lassign [dict get $times $sink] clock time
      set total [expr {$total + $time}]
      incr count
    }
  }
  if {$count == 0} {
    return 0.0
  }
  return [expr {[dict get $sums $clock] / [dict get $counts $clock] - $total / $count}]
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend gates $inst
  }
}
if {[llength $gates]} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  foreach gate $gates {
    set start_gap [gate_gap $gate]
    set gap $start_gap
    set added 0
    set count [expr {max(1, int($gap / 40.0))}]
    lassign [$gate getLocation] gate_x gate_y
    set name [string map {/ _ \\ {} [ _ ] _} [$gate getName]]_clock_delay
    while {$gap >= 15 && $added < 30} {
      for {set i 0} {$i < $count} {incr i} {
        set buffer [odb::dbInst_create $block $delay_master ${name}_$added]
        set net [odb::dbNet_create $block ${name}_${added}_out]
        $net setSigType CLOCK
        set input [$gate findITerm CLK]
        set feed [$input getNet]
        $input disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $input connect $net
        $buffer setLocation $gate_x $gate_y
        $buffer setPlacementStatus PLACED
        incr added
      }
      estimate_parasitics -placement
      set gap [gate_gap $gate]
      set per_buffer [expr {max(5.0, ($start_gap - $gap) / $added)}]
      set count [expr {max(1, int($gap / $per_buffer / 2))}]
    }
    if {$added} {
      utl::info FLW 941 "[$gate getName]: $added delay buffers ahead of the clock pin,\
        registers [format %.1f $gap] ps before their clock's mean (were [format %.1f $start_gap])"
    }
  }
}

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
      # Only tree nets on the pin's side of the partitions' row: a feed from the south
      # strip ran round or over the partition, and in T5 u_partition_1's came 124 to 163
      # ps later than estimated, with 543 ps of slew on its last wire.
      if {$y < $pin_y} {
        continue
      }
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

# Each SRAM's clock pins get a buffer of their own, beside the pins, fed from the input
# of the nearest leaf buffer of their tree, so that they come with that leaf's registers.
# Hung on the leaf net itself, the upper delay-buffer SRAM's pins in P5 had 94.7 ps of
# slew at the typical corner against 60.
set sram_groups {}
foreach entry $sram_pins {
  lassign $entry iterm root_name
  dict lappend sram_groups [[$iterm getInst] getName] $entry
}
dict for {sram_name entries} $sram_groups {
  lassign [lindex $entries 0] iterm root_name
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
        set best_driver $driver
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    foreach entry $entries {
      [lindex $entry 0] connect $root
    }
    utl::warn FLW 940 "$sram_name: no leaf net found, clock pins on [$root getName]"
    continue
  }
  set feed [[[$best_driver getInst] findITerm A] getNet]
  set name [string map {/ _} $sram_name]_clock_buffer
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  utl::info FLW 932 "$sram_name: [llength $entries] clock pins on $name, beside [[$best_driver getInst] getName]"
}

# Leaves whose registers span more than 60 um (half-perimeter) are split (see
# clock_leaf_split.tcl); the new buffers are legalized with the repair's cells below.
source flow/scripts/clock_leaf_split.tcl
lassign [split_long_leaves $block 60 $buffer_master clock_leaf_split] split_cells split_nets
utl::info FLW 944 "Long clock leaves: [llength $split_cells] buffers added"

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
    utl::info FLW 945 "axi_clk chain of $step buffers, [format %.1f $gap] ps short of the core_clk mean"
  }

  # A chain that overshot loses its last buffers, half of the excess at a time.
  # In T8 the rounds ended 271.8 ps past the mean with 39 buffers.
  while {$gap <= -20 && $step > 0} {
    set count [expr {max(1, min($step, int(-$gap / $per_buffer / 2)))}]
    for {set i 0} {$i < $count} {incr i} {
      incr step -1
      set buffer [$block findInst axi_clk_delay_$step]
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    estimate_parasitics -placement
    set gap [expr {$core_mean - [mean_clock_arrival axi_clk slow]}]
    utl::info FLW 946 "axi_clk chain cut to $step buffers, [format %.1f $gap] ps short of the core_clk mean"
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
