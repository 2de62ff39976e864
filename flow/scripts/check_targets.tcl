# Floorplan and size targets of the specification on the partition and top databases
# Environment: TARGET_PARTITION_ODB, TARGET_TOP_ODB, TARGET_ONLY (partition or top) to judge
# one level alone, and TARGET_DAMAGE for a test case.

set failures 0
proc report {name verdict figure limit {note ""}} {
  global failures
  if {$verdict ni {PASS SKIPPED}} {
    set verdict FAIL
    incr failures
  }
  puts [string trimright "TARGET $name $verdict $figure $limit $note"]
}

set only ""
if {[info exists ::env(TARGET_ONLY)]} {
  set only $::env(TARGET_ONLY)
}
if {$only ni {"" partition top}} {
  puts "TARGET_ONLY is '$only', not partition or top"
  exit 2
}

# One database per level
set levels {partition sdm_partition TARGET_PARTITION_ODB top kearney_sdm TARGET_TOP_ODB}
foreach {level design variable} $levels {
  set block($level) ""
  set missing($level) ""
  if {$only ne "" && $only ne $level} {
    set missing($level) "TARGET_ONLY=$only"
    continue
  }
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    set missing($level) "not judged: $variable is not set"
    continue
  }
  set path $::env($variable)
  if {![file readable $path]} {
    set missing($level) "not judged: $path cannot be read"
    continue
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    set missing($level) "not judged: $path does not load"
    continue
  }
  set loaded [[$db getChip] getBlock]
  if {[$loaded getName] ne $design} {
    set missing($level) "not judged: $path holds [$loaded getName], not $design"
    continue
  }
  set block($level) $loaded
}

# Items that need a level print SKIPPED when TARGET_ONLY names the other one, else FAIL
proc absent {name limit args} {
  global block missing only
  foreach level $args {
    if {$block($level) eq ""} {
      if {$only ne "" && $only ne $level} {
        report $name SKIPPED - $limit "($missing($level))"
      } else {
        report $name FAIL - $limit "($missing($level))"
      }
      return 1
    }
  }
  return 0
}

set partition_block $block(partition)
set top_block $block(top)
if {[info exists ::env(TARGET_DAMAGE)]} {
  source $::env(TARGET_DAMAGE)
}

# Cells by kind: standard cells, taps, fill and decap, macros
proc census {block} {
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set counts [dict create standard 0 logic 0 slvt 0 standard_area 0.0 tap_area 0.0 macros 0 \
    macro_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      dict incr counts macros
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
      continue
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* $name]} {
      dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
    } else {
      dict incr counts standard
      if {![regexp {^(BUF|HB|TIE)} $name]} {
        dict incr counts logic
      }
      dict set counts standard_area [expr {[dict get $counts standard_area] + $area}]
      if {[string match *_SL $name]} {
        dict incr counts slvt
      }
    }
  }
  return $counts
}

foreach level {partition top} {
  if {$block($level) ne ""} {
    set cells($level) [census $block($level)]
  }
}

# Partition utilization, routed: standard cells and taps with the two SRAMs over the core.
# Fill and decap are left out.
set limit 50.0-56.0%
if {![absent partition_utilization $limit partition]} {
  set micron [expr {double([$partition_block getDbUnitsPerMicron])}]
  set core [$partition_block getCoreArea]
  set used [expr {[dict get $cells(partition) standard_area] + [dict get $cells(partition) tap_area]
    + [dict get $cells(partition) macro_area]}]
  set utilization [expr {100.0 * $used / ([$core dx] * [$core dy] / $micron / $micron)}]
  set routed 0
  foreach net [$partition_block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set problems {}
  if {$utilization < 50.0 || $utilization > 56.0} {
    lappend problems "outside the window"
  }
  if {[dict get $cells(partition) macros] != 2} {
    lappend problems "[dict get $cells(partition) macros] macros, not the two SRAMs"
  }
  if {!$routed} {
    lappend problems "not routed, so not the routed figure"
  }
  set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
  report partition_utilization $verdict [format %.1f%% $utilization] $limit \
    [format "(%.1f um2 over %.1f um2 of core%s)" $used [expr {[$core dx] * [$core dy] / $micron / $micron}] \
      [expr {[llength $problems] ? "; [join $problems {; }]" : ""}]]
}

# Channels between neighboring partitions at the top, across x or y. A partition's gap to
# the die edge is not a channel.
set limit <=12.0um
if {![absent channel_width $limit top]} {
  set micron [expr {double([$top_block getDbUnitsPerMicron])}]
  set boxes {}
  set unplaced 0
  foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] eq "sdm_partition"} {
      if {[$inst isPlaced]} {
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        incr unplaced
      }
    }
  }
  set widest -1
  set channels 0
  set overlaps {}
  foreach a $boxes {
    lassign $a name_a ax0 ay0 ax1 ay1
    foreach b $boxes {
      lassign $b name_b bx0 by0 bx1 by1
      if {$name_a eq $name_b} {
        continue
      }
      # b to the east of a, or to the north, with their sides facing each other
      set gap ""
      if {$bx0 >= $ax1 && $by0 < $ay1 && $ay0 < $by1} {
        set gap [expr {$bx0 - $ax1}]
        set between [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
      } elseif {$by0 >= $ay1 && $bx0 < $ax1 && $ax0 < $bx1} {
        set gap [expr {$by0 - $ay1}]
        set between [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
      } elseif {$bx0 < $ax1 && $ax0 < $bx1 && $by0 < $ay1 && $ay0 < $by1 && [string compare $name_a $name_b] < 0} {
        lappend overlaps "$name_a/$name_b"
      }
      if {$gap eq ""} {
        continue
      }
      # A third partition in the gap makes two channels of it
      set blocked 0
      lassign $between gx0 gy0 gx1 gy1
      foreach c $boxes {
        lassign $c name_c cx0 cy0 cx1 cy1
        if {$name_c ne $name_a && $name_c ne $name_b
            && $cx0 < $gx1 && $gx0 < $cx1 && $cy0 < $gy1 && $gy0 < $cy1} {
          set blocked 1
        }
      }
      if {!$blocked} {
        incr channels
        set widest [expr {max($widest, $gap)}]
      }
    }
  }
  set problems {}
  if {[llength $boxes] < 2} {
    lappend problems "[llength $boxes] placed partitions, so no channel to judge"
  }
  if {$unplaced} {
    lappend problems "$unplaced partitions not placed"
  }
  if {[llength $overlaps]} {
    lappend problems "overlapping partitions [join $overlaps {, }]"
  }
  if {$widest > 12.0 * $micron} {
    lappend problems "wider than 12 um"
  }
  if {$channels == 0 && [llength $boxes] >= 2} {
    lappend problems "no two partitions face each other"
  }
  set figure [expr {$widest < 0 ? "-" : [format %.2fum [expr {$widest / $micron}]]}]
  set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
  report channel_width $verdict $figure $limit \
    "(partitions [llength $boxes], channels $channels[expr {[llength $problems] ? "; [join $problems {; }]" : ""}])"
}

# Outline of the top near 1.5:1, taken as 1.35 to 1.65
set limit 1.35-1.65
if {![absent aspect_ratio $limit top]} {
  set die [$top_block getDieArea]
  if {[$die dy] <= 0} {
    report aspect_ratio FAIL - $limit "(no die area)"
  } else {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    set micron [expr {double([$top_block getDbUnitsPerMicron])}]
    report aspect_ratio [expr {$ratio >= 1.35 && $ratio <= 1.65 ? "PASS" : "FAIL"}] \
      [format %.3f $ratio] $limit [format "(%.3f um by %.3f um)" [expr {[$die dx] / $micron}] \
      [expr {[$die dy] / $micron}]]
  }
}

# SLVT share of the standard cells, one figure per level. The base revision aims under 25%,
# which leaves the ECO's swaps room under the 32% cap.
foreach level {partition top} {
  set limit <=32.0%
  if {[absent slvt_share_$level $limit $level]} {
    continue
  }
  set standard [dict get $cells($level) standard]
  set slvt [dict get $cells($level) slvt]
  if {$standard == 0} {
    report slvt_share_$level FAIL - $limit "(no standard cells)"
    continue
  }
  set share [expr {100.0 * $slvt / $standard}]
  report slvt_share_$level [expr {$share <= 32.0 ? "PASS" : "FAIL"}] [format %.1f%% $share] $limit \
    "($slvt of $standard cells)"
  puts [format "INFO slvt_goal_$level %.1f%% <25.0%% %s" $share [expr {$share < 25.0 ? "met" : "missed"}]]
}

# Logic cells of the block: four partitions and the top, buffers and ties aside as in
# sign-off's size check, against the levels' planned sizes with 10% over allowed
proc planned_cells {path} {
  if {[catch {open $path} file]} {
    return ""
  }
  set text [read $file]
  close $file
  if {![regexp -line {^cells\s*=\s*(\d+)} $text -> cells]} {
    return ""
  }
  return $cells
}

set planned_partition [planned_cells signoff/sdm_partition.limits.toml]
set planned_top [planned_cells signoff/kearney_sdm.limits.toml]
if {$planned_partition eq "" || $planned_top eq ""} {
  report total_placed_cells FAIL - - "(no planned size in signoff/*.limits.toml)"
} else {
  set planned [expr {4 * $planned_partition + $planned_top}]
  set ceiling [expr {round(1.1 * $planned)}]
  set limit <=$ceiling
  if {![absent total_placed_cells $limit partition top]} {
    set total [expr {4 * [dict get $cells(partition) logic] + [dict get $cells(top) logic]}]
    set placed [expr {4 * [dict get $cells(partition) standard] + [dict get $cells(top) standard]}]
    report total_placed_cells [expr {$total <= $ceiling ? "PASS" : "FAIL"}] $total $limit \
      [format "(4 x %d + %d, %.2f of the planned %d; %d placed in all)" \
        [dict get $cells(partition) logic] [dict get $cells(top) logic] \
        [expr {$total / double($planned)}] $planned $placed]
  }
}

# M7 corridors at the top: full-height M7 blockages hold a third of the die width, and no
# top wire, strap, via or pin shape on M7 enters them
set limit >=33.3%
if {![absent m7_corridors $limit top]} {
  set micron [expr {double([$top_block getDbUnitsPerMicron])}]
  set die [$top_block getDieArea]
  set m7 [[[$top_block getDataBase] getTech] findLayer M7]
  set spans {}
  foreach obstruction [$top_block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend spans [list [expr {max([$box xMin], [$die xMin])}] [expr {min([$box xMax], [$die xMax])}]]
    }
  }

  # Overlapping blockages count once
  set corridors {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $corridors] && $low <= [lindex $corridors end 1]} {
      lset corridors end 1 [expr {max($high, [lindex $corridors end 1])}]
    } else {
      lappend corridors [list $low $high]
    }
  }
  set reserved 0
  foreach corridor $corridors {
    set reserved [expr {$reserved + [lindex $corridor 1] - [lindex $corridor 0]}]
  }

  # Shapes on M7 as {owner x_low x_high}
  set shapes {}
  foreach net [$top_block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set iterator [odb::new_dbWirePathItr]
      set path [odb::new_dbWirePath]
      set path_shape [odb::new_dbWirePathShape]
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            lassign [$shape getViaXY] via_x via_y
            foreach box [$via getBoxes] {
              if {[$box getTechLayer] eq $m7} {
                lappend shapes [list "[$net getName] via" [expr {$via_x + [$box xMin]}] [expr {$via_x + [$box xMax]}]]
              }
            }
          } elseif {[$shape getTechLayer] eq $m7} {
            lappend shapes [list "[$net getName] wire" [$shape xMin] [$shape xMax]]
          }
        }
      }
      odb::delete_dbWirePathItr $iterator
      odb::delete_dbWirePath $path
      odb::delete_dbWirePathShape $path_shape
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          set rotated 0
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
            set rotated [$via isViaRotated]
          }
          lassign [$box getViaXY] via_x via_y
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] ne $m7} {
              continue
            }
            # A rotated via is taken at its full outline
            if {$rotated} {
              lappend shapes [list "[$net getName] special via" [$box xMin] [$box xMax]]
            } else {
              lappend shapes [list "[$net getName] special via" [expr {$via_x + [$via_box xMin]}] \
                [expr {$via_x + [$via_box xMax]}]]
            }
          }
        } elseif {[$box getTechLayer] eq $m7} {
          lappend shapes [list "[$net getName] special wire" [$box xMin] [$box xMax]]
        }
      }
    }
  }
  foreach bterm [$top_block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          lappend shapes [list "[$bterm getName] pin" [$box xMin] [$box xMax]]
        }
      }
    }
  }

  set inside 0
  foreach shape $shapes {
    lassign $shape owner low high
    foreach corridor $corridors {
      if {$low < [lindex $corridor 1] && [lindex $corridor 0] < $high} {
        if {$inside < 10} {
          puts [format "  %s at x %.3f to %.3f um enters the corridor at %.3f um" $owner \
            [expr {$low / $micron}] [expr {$high / $micron}] [expr {[lindex $corridor 0] / $micron}]]
        }
        incr inside
        break
      }
    }
  }

  set share [expr {100.0 * $reserved / [$die dx]}]
  set problems {}
  if {3 * $reserved < [$die dx]} {
    lappend problems "under a third of the die width"
  }
  if {$inside} {
    lappend problems "$inside shapes in corridors"
  }
  set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
  report m7_corridors $verdict [format %.2f%% $share] $limit \
    [format "(%d corridors, %.2f um of %.2f um; %d M7 shapes, %d in corridors%s)" [llength $corridors] \
      [expr {$reserved / $micron}] [expr {[$die dx] / $micron}] [llength $shapes] $inside \
      [expr {[llength $problems] ? "; [join $problems {; }]" : ""}]]
}

if {$failures} {
  puts "TARGETS FAILED: $failures"
  exit 1
}
puts "TARGETS PASSED"
