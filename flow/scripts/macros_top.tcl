# Partitions in one row above the south strip, record SRAMs in the band

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column [expr {int($::env(TOP_COLUMN_WIDTH) * $micron)}]
set strip [expr {int($::env(TOP_STRIP_HEIGHT) * $micron)}]
set channel [expr {int($::env(PARTITION_CHANNEL) * $micron)}]

# Instances by master, in name order, so partition q takes sym_data[64q +: 64]
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# Partitions: X lanes 0 to 7 in the west pair, Y lanes in the east pair. All four stay
# R0, so each one's pins and tree match its own abstract.
set partitions [instances_of sdm_partition]
if {[llength $partitions] != 4} {
  utl::error FLW 951 "Expected four sdm_partition, found [llength $partitions]"
}
set x [expr {[$core xMin] + $column}]
set y [expr {[$core yMin] + ($strip / $row_height) * $row_height}]
set partition_width [[[lindex $partitions 0] getMaster] getWidth]
set partition_height [[[lindex $partitions 0] getMaster] getHeight]
set centers {}
foreach inst $partitions {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend centers [expr {$x + $partition_width / 2}]
  utl::info FLW 952 "[$inst getName] at ([expr {$x / double($micron)}], [expr {$y / double($micron)}])"
  set x [expr {$x + $partition_width + $channel}]
}

source flow/scripts/macro_tracks.tcl
align_to_tracks sdm_partition M5

# Record SRAMs: each in the band over the channel between its polarization's two
# partitions, pin edge (west in R0) toward its estimator, centred on the nearest free M7
# gap between corridors, where a VDD and VSS pair of the grid's M7 straps runs (the gap
# centres lie 9.0 um plus a multiple of 10.8 um from the die's west edge; see the corridor
# and grid scripts). Centred on the channel alone, the SRAM of polarization 0 in T13 had
# its VSS strap 0.03 um past its west edge: its own M6 straps met no VSS strap on M7, and
# sign-off read 4.14% of drop on VSS there (S17Q).
set srams [instances_of fakeregfile_64x64]
set band [expr {$y + $partition_height + 4 * $row_height}]
set die_x [[$block getDieArea] xMin]
set gap_first [expr {$die_x + int(9.0 * $micron)}]
set gap_period [expr {int(10.8 * $micron)}]
foreach inst $srams pair {0 2} {
  set master [$inst getMaster]
  set middle [expr {([lindex $centers $pair] + [lindex $centers [expr {$pair + 1}]]) / 2}]
  set gap [expr {$gap_first + round(double($middle - $gap_first) / $gap_period) * $gap_period}]
  set sram_x [expr {$gap - [$master getWidth] / 2}]
  $inst setOrient R0
  $inst setLocation $sram_x $band
  $inst setPlacementStatus FIRM
  utl::info FLW 953 "[$inst getName] at ([expr {$sram_x / double($micron)}], [expr {$band / double($micron)}])"
}
align_to_tracks fakeregfile_64x64 M4
