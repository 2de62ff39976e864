# Leaf drivers pulled to their registers, for the repair after the top's detailed route
# (detail_route_post_top.tcl)
#
# A leaf net (see clock_leaf_split.tcl) whose buffer stands far from its registers carries
# that distance as wire at the leaf, where the load is largest. In T13 the buffer of the
# leaf clknet_3_2_0_close_clk stood at (106, 200), east of the record SRAM of polarization
# 0, 20.2 um from the centroid of its eight closed_gate registers west of it, and sign-off
# read 62.6 ps of clock slew at the typical corner on those pins against 60 (S17Q); the
# axi_clk leaf clknet_3_7__leaf_axi_clk_regs, 61.0 um from its registers, read 59.7 ps.
# No other leaf of T13 passed 47 ps. On the routed wires, each leaf whose worst register
# clock slew (the slowest corner loaded) passes a limit, and whose buffer stands more than 5 um from
# the registers' centroid, has its buffer moved to that centroid: the distance moves to the
# buffer's input net, whose load is one buffer. The caller legalizes the moved buffers and
# routes their nets again. Returns the moved buffers.

proc pull_leaf_drivers {block limit_ps} {
  set micron [$block getDbUnitsPerMicron]
  set moved {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [leaf_driver $net]
    if {$driver eq ""} {
      continue
    }
    set sinks [leaf_register_pins $net]
    if {![llength $sinks]} {
      continue
    }
    set worst 0.0
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      set inst [$iterm getInst]
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin]} {
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
      }
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    if {$worst <= $limit_ps} {
      continue
    }
    set center_x [expr {$sum_x / [llength $sinks]}]
    set center_y [expr {$sum_y / [llength $sinks]}]
    set buffer [$driver getInst]
    lassign [$buffer getLocation] x y
    set distance [expr {double(abs($x - $center_x) + abs($y - $center_y)) / $micron}]
    if {$distance <= 5.0 || [$buffer getPlacementStatus] ne "PLACED"} {
      utl::warn FLW 949 "[$net getName]: clock slew [format %.1f $worst] ps, but its buffer\
        stands [format %.1f $distance] um from its registers and stays"
      continue
    }
    $buffer setLocation $center_x $center_y
    lappend moved $buffer
    utl::info FLW 947 "[$net getName]: clock slew [format %.1f $worst] ps;\
      [$buffer getName] moved [format %.1f $distance] um to its [llength $sinks] registers"
  }
  return $moved
}
