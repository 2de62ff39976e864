# Bad floorplan for the floorplan check: an LLR pin on the south edge, an SRAM
# turned away from the lanes, and a scan chain cut at its first flop

set block [ord::get_db_block]

# LLR pin moved to the south edge
set pin [lindex [[$block findBTerm "llr_data\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + 24}] 120

# SRAM mirrored, pin edge to the east
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    break
  }
}

# Chain 0 cut at its first flop, behind the port buffer
set net [[$block findBTerm "scan_in\[0\]"] getNet]
for {set depth 0} {$depth < 4} {incr depth} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
    } elseif {[$iterm isInputSignal]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$next eq ""} {
    break
  }
  set net $next
}
