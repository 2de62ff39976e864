# Cells and area by unit, from the instance hierarchy
# Environment: CHECK_ODB.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Unit of an instance: its path down to the given depth, with array indices dropped
proc unit_of {name depth} {
  set parts [split $name /]
  if {[llength $parts] <= $depth} {
    return [join [lrange $parts 0 end-1] /]
  }
  set unit [string map {\\ ""} [join [lrange $parts 0 [expr {$depth - 1}]] /]]
  return $unit
}

set total 0
set total_area 0.0
set flops 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  incr total
  set total_area [expr {$total_area + $area}]
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  foreach depth {1 2} {
    set unit [unit_of [$inst getName] $depth]
    if {$unit eq ""} {
      set unit "(top)"
    }
    if {![info exists cells($depth,$unit)]} {
      set cells($depth,$unit) 0
      set areas($depth,$unit) 0.0
    }
    incr cells($depth,$unit)
    set areas($depth,$unit) [expr {$areas($depth,$unit) + $area}]
  }
}

foreach depth {1 2} {
  puts [format "\n%-48s %8s %10s" "unit (depth $depth)" cells "area um2"]
  foreach key [lsort [array names cells $depth,*]] {
    puts [format "%-48s %8d %10.1f" [string range $key 2 end] $cells($key) $areas($key)]
  }
}
puts [format "\n%-48s %8d %10.1f" total $total $total_area]
puts [format "flops %d, SLVT %d (%.1f%%), mean cell %.4f um2" $flops $slvt [expr {100.0 * $slvt / $total}] [expr {$total_area / $total}]]
