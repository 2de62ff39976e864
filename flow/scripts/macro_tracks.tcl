# Macro origins on the routing tracks of their pins

# A macro's pins stand on its own tracks. Unless its origin also falls on the grid
# of the level that places it, the router finds the pins off its tracks. In run T5
# it found no access at all for the westmost pin of each partition (DRT-0073), and
# in runs P3 and P4 every router fault lay at the pins of the one delay-buffer SRAM
# whose M4 pins sat half a track off. Each macro moves by at most half a track,
# across the pins for a layer with upright tracks and along them otherwise.
proc align_to_tracks {master_name layer_name} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set upright [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [expr {$upright ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $master_name} {
      continue
    }
    set pin ""
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {$pin eq "" && [[$box getTechLayer] getName] eq $layer_name} {
            set pin [expr {$upright ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
          }
        }
      }
    }
    if {$pin eq "" || [$inst getOrient] ne "R0"} {
      utl::error FLW 955 "[$inst getName]: no $layer_name pin, or not in R0"
    }
    lassign [$inst getLocation] x y
    set offset [expr {(($upright ? $x : $y) + $pin - $origin) % $pitch}]
    if {$offset == 0} {
      continue
    }
    set shift [expr {$offset <= $pitch / 2 ? -$offset : $pitch - $offset}]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    if {$upright} {
      $inst setLocation [expr {$x + $shift}] $y
    } else {
      $inst setLocation $x [expr {$y + $shift}]
    }
    $inst setPlacementStatus $status
    utl::info FLW 954 "[$inst getName] moved [expr {$shift / double([$block getDbUnitsPerMicron])}] um onto the $layer_name tracks"
  }
}
