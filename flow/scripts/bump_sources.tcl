# Power sources for sign-off's drop analysis, from the bump array
# The chip feeds each rail from bumps of 40 um pitch, each a 16 um pad over the M9
# straps; VSS bumps sit half a pitch from the VDD bumps in both directions. A bump
# lands on the M9 strap of its rail nearest its grid place, and feeds that strap at
# five points along the 16 um under the pad. Prints the [power] lines for the
# sign-off configuration. Environment: BUMP_ODB.

read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / $micron}]
set die_y0 [expr {[$die yMin] / $micron}]
set die_x1 [expr {[$die xMax] / $micron}]
set die_y1 [expr {[$die yMax] / $micron}]
set pitch 40.0
set pad 16.0

# M9 strap centers of a rail
proc strap_centers {block net_name micron} {
  set centers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
        [expr {[$box yMin] / $micron}] [expr {[$box yMax] / $micron}]]
    }
  }
  if {![llength $centers]} {
    error "no M9 straps on $net_name"
  }
  return $centers
}

foreach {net offset} [list VDD [expr {$pitch / 4}] VSS [expr {3 * $pitch / 4}]] {
  set straps [strap_centers $block $net $micron]
  set points {}
  for {set bump_x [expr {$die_x0 + $offset}]} {$bump_x < $die_x1} {set bump_x [expr {$bump_x + $pitch}]} {
    for {set bump_y [expr {$die_y0 + $offset}]} {$bump_y < $die_y1} {set bump_y [expr {$bump_y + $pitch}]} {
      set best ""
      foreach strap $straps {
        lassign $strap x y0 y1
        if {$bump_y < $y0 || $bump_y > $y1} {
          continue
        }
        if {$best eq "" || abs($x - $bump_x) < abs([lindex $best 0] - $bump_x)} {
          set best $strap
        }
      }
      if {$best eq ""} {
        continue
      }
      lassign $best x y0 y1
      foreach step {-0.5 -0.25 0 0.25 0.5} {
        set y [expr {min(max($bump_y + $step * ($pad - 1.0), $y0), $y1)}]
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
