# sdm_partition pins by interface and side

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($micron)}]
set die_height [expr {[$die dy] / double($micron)}]

# The delay-buffer SRAMs stand against the east side, so the lanes own the rest of the width
set sram_width [[[ord::get_db] findMaster fakeregfile_128x64] getWidth]
set lane_west 1.0
set lane_east [expr {$die_width - $sram_width / double($micron) - 3.0}]

# Bus bits in order, or the single port
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# Pins evenly over an interval of the north or south edge, on M5, snapped to a track
proc spread_pins {names y west east} {
  set count [llength $names]
  set step [expr {($east - $west) / double($count)}]
  set index 0
  foreach name $names {
    set x [expr {$west + ($index + 0.5) * $step}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.12} \
      -force_to_die_boundary
    incr index
  }
}

# South: symbol lanes 0 to 3 from west to east, with valid and pilot between lanes 1 and 2
set lane_step [expr {($lane_east - $lane_west) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set names {}
  for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
    lappend names "sym_data\[$bit\]"
  }
  set west [expr {$lane_west + $lane * $lane_step}]
  set east [expr {$west + $lane_step}]
  if {$lane == 1} {
    set east [expr {$east - 0.6}]
  } elseif {$lane == 2} {
    set west [expr {$west + 0.6}]
  }
  spread_pins $names 0.0 $west $east
}
set middle [expr {$lane_west + 2 * $lane_step}]
spread_pins {sym_valid sym_pilot} 0.0 [expr {$middle - 0.5}] [expr {$middle + 0.5}]

# North, from west to east: configuration, reset and scan from the top's west column,
# the LLR stream over the lanes, then statistics out and thresholds and records in
# toward the estimators. core_clk stands alone at the middle of the edge.
set names [concat [port_names cfg_*] [port_names core_rst_n] [port_names scan_*] \
  [port_names llr_valid] [port_names llr_pilot] [port_names llr_data*] \
  [port_names stat_*] [port_names thr_*] [port_names rec_*]]
set clock_x [expr {$die_width / 2.0}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $die_height] \
  -pin_size {0.024 0.12} -force_to_die_boundary
set half [expr {[llength $names] / 2}]
spread_pins [lrange $names 0 [expr {$half - 1}]] $die_height 1.0 [expr {$clock_x - 0.5}]
spread_pins [lrange $names $half end] $die_height [expr {$clock_x + 0.5}] [expr {$die_width - 1.0}]
