# Partition origins on the top's M5 tracks

# The partition's pins stand on its own M5 tracks, 0.288 um apart. Unless its origin
# also falls on the top's M5 grid, the top's router finds them off its tracks, and in
# run T5 it found no access at all for the pin nearest each partition's west edge
# (DRT-0073). Each partition moves by less than half a track.
proc align_partitions_to_tracks {} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[$block getTech] findLayer M5]]
  set tracks [$grid getGridX]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "sdm_partition"} {
      continue
    }
    set pin_x ""
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {$pin_x eq "" && [[$box getTechLayer] getName] eq "M5"} {
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
          }
        }
      }
    }
    lassign [$inst getLocation] x y
    set offset [expr {($x + $pin_x - $origin) % $pitch}]
    if {$offset == 0} {
      continue
    }
    set shift [expr {$offset <= $pitch / 2 ? -$offset : $pitch - $offset}]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus $status
    utl::info FLW 954 "[$inst getName] moved [expr {$shift / double([$block getDbUnitsPerMicron])}] um onto the M5 tracks"
  }
}
