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

# Each SRAM clock pin joins the nearest leaf net of its own tree
foreach entry $::sram_clock_pins {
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
