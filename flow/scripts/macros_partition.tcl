# Delay-buffer SRAMs against the east side, stacked at mid-height

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Found by query, in name order so that the low half of the buffer sits south
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 2} {
  utl::error FLW 921 "Expected two fakeregfile_128x64, found [llength $srams]"
}

# R0 puts the pin edge (west) toward the lanes. The flush east edge leaves no sliver row.
# A gap of four rows keeps the two macros' M4 supply bars apart.
set master [[lindex $srams 0] getMaster]
set gap [expr {4 * $row_height}]
set stack [expr {2 * [$master getHeight] + $gap}]
set x [expr {[$core xMax] - [$master getWidth]}]
set y [expr {[$core yMin] + (([$core dy] - $stack) / 2 / $row_height) * $row_height}]
foreach inst $srams {
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 922 "[$inst getName] at ([expr {$x / double($micron)}], [expr {$y / double($micron)}]) R0"
  set y [expr {$y + [$master getHeight] + $gap}]
}

# Pins on the M4 tracks
source flow/scripts/macro_tracks.tcl
align_to_tracks fakeregfile_128x64 M4
