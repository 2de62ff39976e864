# An abstract's blockages widened to the die's east and west edges
# write_abstract_lef blocks only the core's width, and the level's own router may use the
# margins beside it, so whoever places the abstract must not.
proc widen_blockages {lef} {
  set block [ord::get_db_block]
  set die_width [format %g [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]]
  set file [open $lef]
  set text [read $file]
  close $file
  set start [string first "  OBS" $text]
  if {$start < 0} {
    error "no blockage in $lef"
  }
  set blockages [string range $text $start end]
  regsub -all {RECT\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)\s*;} $blockages \
    "RECT  0 \\1 $die_width \\2 ;" blockages
  set file [open $lef w]
  puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$blockages"
  close $file
}

# An abstract written before routing blocks only the layers that hold shapes so far. The
# one that the top places on must be the routed partition's: its layers blocked over the
# whole die, margins too, since the partition's own wires to its pins run in the margins.
# In T12 the top was routed on an early abstract blocked over the core only, and its
# pin-access wires in the margin shorted to the partition's at 17 places.
proc block_layers {lef layers} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set rect [format "%g %g %g %g" [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
    [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
  set file [open $lef]
  set text [read $file]
  close $file
  set obs "  OBS\n"
  foreach layer $layers {
    append obs "    LAYER $layer ;\n     RECT  $rect ;\n"
  }
  append obs "  END\n"
  set tail [string first "END [$block getName]" $text]
  if {$tail < 0} {
    error "no end of macro [$block getName] in $lef"
  }
  set start [string first "  OBS" $text]
  if {$start < 0 || $start > $tail} {
    set start $tail
  }
  set file [open $lef w]
  puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$obs[string range $text $tail end]"
  close $file
}
