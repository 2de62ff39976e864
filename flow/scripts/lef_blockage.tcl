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
