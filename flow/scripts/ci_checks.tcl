# Placed-database checks for CI: constraints, macros and supplies
# Environment: CHECK_ODB, CHECK_SDC and LIB_FILES.

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Constraints: nothing that matches nothing, no unconstrained endpoint
set sdc $::env(CHECK_SDC)
tee -variable sdc_log -quiet [list read_sdc $sdc]
foreach line [split $sdc_log "\n"] {
  if {[regexp {STA-\d+} $line]} {
    fail "$sdc: $line"
  }
}
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    fail "$sdc: $line"
  }
}

# Macros: placed and fixed, inside the core, on the grid, apart from each other
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "checked [llength $macros] macros"

# Supplies: every supply pin on a supply net, and each net's grid in one piece
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected >= 10} {
  fail "$unconnected supply pins in all are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}

if {$failures} {
  puts "CI CHECKS FAILED: $failures"
  exit 1
}
puts "CI CHECKS PASSED"
