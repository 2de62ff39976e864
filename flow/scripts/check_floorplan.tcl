# Floorplan and scan targets on a placed database and the flow's settings
# Environment: CHECK_ODB, CHECK_CONFIG, and CHECK_DAMAGE for a test case.

source flow/scripts/scan_util.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc pass {message} {
  puts "ok: $message"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set design [$block getName]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

if {[info exists ::env(CHECK_DAMAGE)]} {
  source $::env(CHECK_DAMAGE)
}

# Flow settings, from the level's config.mk
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

# Targets by level
if {$design eq "sdm_partition"} {
  set top_layer M6
  set supply_layer M6
  set chains 4
} else {
  set top_layer M7
  set supply_layer M9
  set chains 3
}

# Routing layers
if {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer} {
  pass "MAX_ROUTING_LAYER is $top_layer"
} else {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not $top_layer"
}
set top_level [[[ord::get_db] getTech] findLayer $top_layer]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $supply_layer} {
          fail "supply pin [$bterm getName] on [$layer getName], not $supply_layer"
        }
      } elseif {[$layer getRoutingLevel] > [$top_level getRoutingLevel]} {
        fail "pin [$bterm getName] on [$layer getName], above $top_layer"
      }
    }
  }
}

# Utilization: standard cells, taps and macros over the core. Routed utilization is 53%,
# and cells grow 8 to 24% from the scan netlist to routing.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
if {$design eq "sdm_partition"} {
  set utilization [expr {100.0 * $cell_area / ([$core dx] * [$core dy] / $micron / $micron)}]
  if {$utilization >= 42.7 && $utilization <= 53.0} {
    pass [format "utilization %.1f%% within 42.7 to 53.0%%" $utilization]
  } else {
    fail [format "utilization %.1f%% outside 42.7 to 53.0%%" $utilization]
  }
} else {
  # The top has no utilization target: its standard cells over its rows, for the record
  set row_area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_area [expr {$row_area + [$row_box dx] * [$row_box dy] / $micron / $micron}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
  }
  pass [format "top rows hold %.1f%% standard cells" [expr {100.0 * ($cell_area - $macro_area) / $row_area}]]
}

# SLVT share: the plan keeps the base revision under 25%, below the 32% cap, so the
# ECO has room for its swaps
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
if {$share < 25.0} {
  pass [format "SLVT %.1f%% of %d cells, under 25%%" $share $cells]
} else {
  fail [format "SLVT %.1f%% of %d cells, not under 25%%" $share $cells]
}

# Macros: R0, and for the partition against the east edge of the core, so the pin
# edge faces the lanes. The row halo keeps every row out of the keep-out; detailed
# placement keeps cells on rows.
set halo_x [expr {int([dict get $settings MACRO_ROWS_HALO_X] * $micron)}]
set halo_y [expr {int([dict get $settings MACRO_ROWS_HALO_Y] * $micron)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    fail "macro $name is [$inst getOrient], so its pin edge does not face the lanes"
  }
  if {$design eq "sdm_partition" && [$box xMax] != [$core xMax]} {
    fail "macro $name is not flush with the east edge of the core"
  }
  set keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [lindex $keep_out 2] && [lindex $keep_out 0] < [$row_box xMax]
        && [$row_box yMin] < [lindex $keep_out 3] && [lindex $keep_out 1] < [$row_box yMax]} {
      fail "row [$row getName] enters the keep-out of $name"
    }
  }
}
pass "[llength $macros] macros checked for orientation and keep-out"

# Pin sides
proc pin_side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}
if {$design eq "sdm_partition"} {
  set sides {sym_* south llr_* north stat_* north thr_* north rec_* north core_clk north}
} else {
  set sides {sym_* south llr_* north s_axi_* west core_clk west axi_clk west scan_* west}
}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    fail "pin $name is not placed"
    continue
  }
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      incr counted
      if {[pin_side $bterm] ne $side} {
        fail "pin $name is on the [pin_side $bterm] edge, not $side"
      }
      break
    }
  }
}
if {$design eq "sdm_partition"} {
  set box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $micron}]
  if {$offset > 1.0} {
    fail [format "core_clk is %.1f um from the middle of the north edge" $offset]
  }
}
pass "$counted pins checked for their side"

# Scan chains: every register a scan flop with its enable on scan_en, and each chain
# a path from scan_in to scan_out that visits registers of one clock
set registers {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
    fail "[$inst getName] ($name) is not a scan flop"
  } elseif {[string match SDFH* $name]} {
    lappend registers $inst
    if {[source_port_of [$inst findITerm SE]] ne "scan_en"} {
      fail "[$inst getName] has SE off scan_en"
    }
  }
}

# Next flop on a chain net, through the buffers that scan stitching and hold repair
# put in the shift path
proc scan_load_of {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set found [scan_load_of [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Whether a net reaches an output port, directly or through buffers
proc reaches_port {net port {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth > 8} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
        && [reaches_port [[$inst findITerm Y] getNet] $port [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

set synchronized {}
if {[dict exists $settings SCAN_SYNCHRONIZED_PORTS]} {
  set synchronized [dict get $settings SCAN_SYNCHRONIZED_PORTS]
}
set visited [dict create]
set lengths {}
set lengths_by_clock [dict create]
set indices {}
dict for {clock chain_list} [dict get $settings SCAN_CHAINS] {
  foreach index $chain_list {
    lappend indices $index
    set chain_clock($index) $clock
  }
}
if {[llength $indices] != $chains} {
  fail "SCAN_CHAINS sets [llength $indices] chains, not $chains"
}
foreach index $indices {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    fail "no port scan_in\[$index\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set clocks [dict create]
  while {1} {
    set next [scan_load_of $net]
    if {$next eq ""} {
      break
    }
    if {[dict exists $visited $next]} {
      fail "chain $index revisits [$next getName]"
      break
    }
    dict set visited $next $index
    set last $next
    incr length
    dict set clocks [source_port_of [$next findITerm CLK]] 1
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {![reaches_port $net "scan_out\[$index\]"]} {
    fail "chain $index stops after $length flops without reaching scan_out\[$index\]"
  }
  if {[dict size $clocks] > 1} {
    fail "chain $index mixes clocks [dict keys $clocks]"
  } elseif {[dict size $clocks] == 1 && [dict keys $clocks] ne $chain_clock($index)} {
    fail "chain $index runs on [dict keys $clocks], not $chain_clock($index)"
  }
  if {$last ne "" && [source_port_of [$last findITerm D]] in $synchronized} {
    fail "chain $index ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $index $length
}
if {[dict size $visited] != [llength $registers]} {
  fail "chains hold [dict size $visited] of [llength $registers] scan flops"
}
# Chains of one clock are balanced within 10%
foreach {index length} $lengths {
  dict lappend lengths_by_clock $chain_clock($index) $length
}
dict for {clock group} $lengths_by_clock {
  if {[tcl::mathfunc::min {*}$group] > 0
      && [tcl::mathfunc::max {*}$group] > 1.1 * [tcl::mathfunc::min {*}$group]} {
    fail "chain lengths $group on $clock differ by more than 10%"
  }
}
pass "chains and their lengths: $lengths"

# The top's M7 corridors: a third of the tracks, no strap inside
if {$design eq "kearney_sdm"} {
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set corridors {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
      lappend corridors [list [$box xMin] [$box xMax]]
    }
  }
  set tracks [[$block findTrackGrid $m7] getGridX]
  set reserved 0
  foreach x $tracks {
    foreach corridor $corridors {
      if {$x > [lindex $corridor 0] && $x < [lindex $corridor 1]} {
        incr reserved
        break
      }
    }
  }
  set share [expr {100.0 * $reserved / [llength $tracks]}]
  if {$share < 32.0 || $share > 35.0} {
    fail [format "corridors hold %.1f%% of the M7 tracks, not a third" $share]
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m7} {
          continue
        }
        foreach corridor $corridors {
          if {[$box xMin] < [lindex $corridor 1] && [lindex $corridor 0] < [$box xMax]} {
            fail "[$net getName] strap at x [expr {[$box xMin] / $micron}] enters a corridor"
          }
        }
      }
    }
  }
  pass [format "%d corridors hold %.1f%% of the M7 tracks" [llength $corridors] $share]
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
