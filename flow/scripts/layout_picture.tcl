# Boxes of a placed database for the layout picture, in microns
# Environment: CHECK_ODB, PICTURE_BOXES.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc microns {box} {
  global micron
  set corners {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend corners [format %.3f [expr {$value / $micron}]]
  }
  return [join $corners " "]
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

set output [open $::env(PICTURE_BOXES) w]
puts $output "die [microns [$block getDieArea]]"
puts $output "core [microns [$block getCoreArea]]"

# Macros and blocks
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $output "macro [microns [$inst getBBox]] [string map {\\ ""} [$inst getName]]"
  }
}

# Standard cells by unit
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set parts [split [string map {\\ ""} [$inst getName]] /]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set unit (filler)
  } elseif {[drives_clock $inst]} {
    set unit (clock)
  } elseif {[llength $parts] > 1} {
    set unit [lindex $parts 0]
  } elseif {[$inst getSourceType] eq "TIMING"} {
    set unit (buffer)
  } else {
    set unit (top)
  }
  puts $output "cell [microns [$inst getBBox]] $unit"
}
close $output
