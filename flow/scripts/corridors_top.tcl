# M7 corridors reserved for the chip's subcarrier buses

# A third of the M7 tracks is reserved as contiguous corridors, 3.6 um of every
# 10.8 um across the whole die, so that power straps wider than the minimum fit
# between them. Each corridor covers whole tracks: its edges sit midway between
# the last free track and the first reserved one.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[[ord::get_db] getTech] findLayer M7]
set grid [$block findTrackGrid $m7]
set tracks [$grid getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set period [expr {int(10.8 * $micron)}]
set width [expr {int(3.6 * $micron)}]

# First corridor starts a quarter of a free gap in from the west edge of the die
set start [expr {[$die xMin] + ($period - $width) / 4}]
set corridors 0
for {set left $start} {$left + $width <= [$die xMax]} {incr left $period} {
  set first ""
  set last ""
  foreach x $tracks {
    if {$x >= $left && $x < $left + $width} {
      if {$first eq ""} {
        set first $x
      }
      set last $x
    }
  }
  set x_low [expr {$first - $pitch / 2}]
  set x_high [expr {$last + $pitch / 2}]
  odb::dbObstruction_create $block $m7 $x_low [$die yMin] $x_high [$die yMax]
  incr corridors
}
utl::info FLW 941 "Reserved $corridors M7 corridors"
