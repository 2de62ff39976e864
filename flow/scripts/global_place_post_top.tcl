# After the top's global placement: band-stage registers moved to their loads, then the
# steps shared with the partition

# Band stage
# The band_* registers exist to carry the strip's inputs up to the band in a cycle of
# their own, but the placer may leave them beside their drivers at the south pins. In
# T10 band_pilot sat in the strip, 190 um from the framing it feeds, and the pilot
# unit's clock-gate enable behind it missed setup by 144.9 ps after the tree.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match {band_*} [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal] || [$load getInst] eq $inst} {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  if {$loads} {
    $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    incr moved
  }
}
utl::info FLW 962 "Band-stage registers moved to their loads: $moved"

source flow/scripts/global_place_post.tcl
