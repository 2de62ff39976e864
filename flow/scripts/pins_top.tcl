# kearney_sdm pins by interface and side

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($micron)}]
set die_height [expr {[$die dy] / double($micron)}]
set core_x [expr {[$core xMin] / double($micron)}]
set core_y [expr {[$core yMin] / double($micron)}]

# Partition q stands at this x, as the macro script places it
set partition [[ord::get_db] findMaster sdm_partition]
set partition_width [expr {[$partition getWidth] / double($micron)}]
set partition_height [expr {[$partition getHeight] / double($micron)}]
set partition_x {}
for {set q 0} {$q < 4} {incr q} {
  lappend partition_x [expr {$core_x + $::env(TOP_COLUMN_WIDTH) + $q * ($partition_width + $::env(PARTITION_CHANNEL))}]
}

# x of a partition pin's centre within the partition
proc partition_pin_x {partition name} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set box [lindex [[lindex [[$partition findMTerm $name] getMPins] 0] getGeometry] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
}

proc place_vertical {name x y} {
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.12} \
    -force_to_die_boundary
}

# South: each partition's symbols straight below its own pins
for {set q 0} {$q < 4} {incr q} {
  for {set bit 0} {$bit < 64} {incr bit} {
    set x [expr {[lindex $partition_x $q] + [partition_pin_x $partition "sym_data\[$bit\]"]}]
    place_vertical "sym_data\[[expr {64 * $q + $bit}]\]" $x 0.0
  }
}
set middle [expr {[lindex $partition_x 2] - $::env(PARTITION_CHANNEL) / 2.0}]
place_vertical sym_valid [expr {$middle - 0.5}] 0.0
place_vertical sym_pilot [expr {$middle + 0.5}] 0.0

# North: each partition's LLRs over it, valid and pilot over the middle channel
for {set q 0} {$q < 4} {incr q} {
  set west [expr {[lindex $partition_x $q] + 1.0}]
  set step [expr {($partition_width - 2.0) / 120.0}]
  for {set bit 0} {$bit < 120} {incr bit} {
    place_vertical "llr_data\[[expr {120 * $q + $bit}]\]" [expr {$west + ($bit + 0.5) * $step}] $die_height
  }
}
place_vertical llr_valid [expr {$middle - 0.5}] $die_height
place_vertical llr_pilot [expr {$middle + 0.5}] $die_height

# West: clocks and resets at the band's foot, scan up the band's edge and AXI4-Lite
# down the column. In T7 the scan ports stood low on the column, and u_partition_2's
# scan_out[2] missed its output budget by 76.8 ps on the way there from the band.
set band_y [expr {$core_y + $::env(TOP_STRIP_HEIGHT) + $partition_height + 2.0}]
proc edge_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}
proc place_west {name y} {
  place_pin -pin_name $name -layer M4 -location [list 0.0 $y] -pin_size {0.12 0.024} \
    -force_to_die_boundary
}

set y $band_y
foreach name {core_clk axi_clk core_rst_n axi_rst_n} {
  place_west $name $y
  set y [expr {$y + 1.0}]
}
foreach name [edge_names scan_*] {
  place_west $name $y
  set y [expr {$y + 1.0}]
}

set names [edge_names s_axi_*]
set step [expr {($band_y - 4.0) / [llength $names]}]
set y [expr {$band_y - 2.0}]
foreach name $names {
  place_west $name $y
  set y [expr {$y - $step}]
}
