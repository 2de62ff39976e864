# Splitting of long clock leaves, for the tree hook (cts_post.tcl)
#
# A leaf net is a clock net driven by a buffer whose loads are register clock pins only,
# besides the tree builder's dummy loads. One whose registers span more than a limit (the
# half-perimeter of their box) is cut at the widest gap along its longer side; the group
# farther from the driver moves to a new BUFx12 at its centroid, fed from the input of the
# leaf's own driver, so that it stays at the leaf's level of the tree. Both halves are
# judged again, until every leaf is within the limit or cannot be cut. In S10 (P6) one leaf
# behind the interval-sum clock gate held 11 registers over 110 um, and 7 of them had
# 83.8 ps of clock slew at the typical corner against 60.
#
# The new buffers are placed at their centroid and are not legalized here. Returns a list
# of the new buffer instances and of the nets whose pins changed.

proc leaf_register_pins {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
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

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        return $iterm
      }
      return ""
    }
  }
  return ""
}

proc leaf_span {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc leaf_group_distance {group coordinate axis} {
  set sum 0.0
  foreach point $group {
    set sum [expr {$sum + abs([lindex $point $axis] - $coordinate)}]
  }
  return [expr {$sum / [llength $group]}]
}

# Splits one leaf; returns the new buffer, or "" when the leaf cannot be cut
proc split_leaf {block net driver sinks buffer_master name} {
  lassign [$driver getAvgXY] found driver_x driver_y
  set points {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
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
  if {$widest <= 0} {
    return ""
  }
  set first [lrange $points 0 [expr {$cut - 1}]]
  set second [lrange $points $cut end]
  set driver_coordinate [expr {$axis == 0 ? $driver_x : $driver_y}]
  if {[leaf_group_distance $first $driver_coordinate $axis]
      > [leaf_group_distance $second $driver_coordinate $axis]} {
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
  utl::info FLW 943 "[$net getName]: [llength $far] of [llength $sinks] registers to $name,\
    fed from [$feed getName]"
  return $buffer
}

proc split_long_leaves {block span_um buffer_master prefix} {
  set span_limit [expr {$span_um * [$block getDbUnitsPerMicron]}]
  set work {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend work $net
    }
  }
  set new_cells {}
  set touched {}
  set index 0
  while {[llength $work] > 0 && $index < 200} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    set driver [leaf_driver $net]
    if {$driver eq ""} {
      continue
    }
    set sinks [leaf_register_pins $net]
    if {[llength $sinks] < 2 || [leaf_span $sinks] <= $span_limit} {
      continue
    }
    set feed [[[$driver getInst] findITerm A] getNet]
    set buffer [split_leaf $block $net $driver $sinks $buffer_master ${prefix}_$index]
    incr index
    if {$buffer eq ""} {
      continue
    }
    set out [[$buffer findITerm Y] getNet]
    lappend new_cells $buffer
    lappend touched $net $feed $out
    # Both halves are judged again
    lappend work $net $out
  }
  return [list $new_cells [lsort -unique $touched]]
}
