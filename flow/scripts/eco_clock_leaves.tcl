# ECO on the routed partition: split long clock leaves
# Environment: ECO_IN (the routed database before the final report, 6_1_fill.odb),
# ECO_SDC, ECO_OUT, LIB_FILES (slow corner), ECO_SPAN_UM, FLOW_HOME, NUM_CORES.
#
# A leaf net whose registers span more than ECO_SPAN_UM keeps the registers nearer its
# driver. The others move to a new buffer at their centroid, fed from the input of the
# leaf's own driver, so that they stay at the leaf's level of the tree. In S10 (P6) one
# leaf behind the interval-sum clock gate held 11 registers over 110 um, and 7 of them
# had 83.8 ps of clock slew at the typical corner against 60.
# Only the new buffers are placed; every other cell stays where it is, and the touched
# nets lose their wires. In its first run (on P6) the detailed router then routed every
# net again, with 124 faults after its first pass, because the incremental global route
# gave each net a guide; that run was stopped. The stage is not yet in use.

foreach variable {ECO_IN ECO_SDC ECO_OUT LIB_FILES ECO_SPAN_UM FLOW_HOME} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "ECO ERROR $variable is not set"
    exit 2
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_IN)
read_sdc $::env(ECO_SDC)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source flow/scripts/wire_rc.tcl
set_routing_layers -clock M2-M6 -signal M2-M6
set_global_routing_layer_adjustment M2-M6 0.25

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set span_limit [expr {$::env(ECO_SPAN_UM) * $micron}]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Leaf nets: clock nets driven by a buffer whose loads are register clock pins only,
# besides the tree builder's dummy loads
proc register_clock_pins {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    # The tree builder's dummy loads stay on the leaf
    if {[string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![string match SDFH* [$master getName]] && ![string match DFF* [$master getName]]} {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}

set long {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks [register_clock_pins $net]
  if {[llength $sinks] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > $span_limit} {
    lappend long [list $net $driver $sinks]
  }
}
puts "ECO long clock leaves: [llength $long]"
if {[llength $long] == 0} {
  puts "ECO ERROR no leaf spans more than $::env(ECO_SPAN_UM) um: nothing to do"
  exit 1
}

remove_fillers
global_route -start_incremental

set new_cells {}
set touched {}
set index 0
foreach entry $long {
  lassign $entry net driver sinks
  lassign [$driver getAvgXY] found driver_x driver_y
  # The registers split at the widest gap along the leaf's longer side; the group
  # farther from the driver goes to the new buffer
  set points {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set axis [expr {[tcl::mathfunc::max {*}[lmap p $points {lindex $p 0}]] - [tcl::mathfunc::min {*}[lmap p $points {lindex $p 0}]]
    > [tcl::mathfunc::max {*}[lmap p $points {lindex $p 1}]] - [tcl::mathfunc::min {*}[lmap p $points {lindex $p 1}]] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $points]} {incr i} {
    set gap [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set first [lrange $points 0 [expr {$cut - 1}]]
  set second [lrange $points $cut end]
  set driver_coordinate [expr {$axis == 0 ? $driver_x : $driver_y}]
  proc group_distance {group coordinate axis} {
    set sum 0.0
    foreach point $group {
      set sum [expr {$sum + abs([lindex $point $axis] - $coordinate)}]
    }
    return [expr {$sum / [llength $group]}]
  }
  if {[group_distance $first $driver_coordinate $axis] > [group_distance $second $driver_coordinate $axis]} {
    set far [lmap point $first {lindex $point 2}]
  } else {
    set far [lmap point $second {lindex $point 2}]
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set feed [[[$driver getInst] findITerm A] getNet]
  set name eco_clock_leaf_$index
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $out
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $out
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  lappend touched $net $feed $out
  puts "ECO [$net getName]: [llength $far] of [llength $sinks] registers to $name, fed from [$feed getName]"
  incr index
}

# Legal places for the new buffers only
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# The touched nets are routed again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -verbose 1 \
  -output_drc $::env(ECO_OUT).drc.rpt
# The platform's fill cells, in the three thresholds that the flow uses
set fill_cells {}
foreach vt {L R SL} {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${base}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
write_db $::env(ECO_OUT)
puts "ECO done: [llength $new_cells] buffers"
