# Scan chains by location, after global placement

set block [ord::get_db_block]

source flow/scripts/scan_util.tcl

# Net on an output pin, made if the pin drives nothing yet
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Flop whose D is driven by this flop's QN, directly or through one inverter or buffer
proc next_stage_of {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 2 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] eq "D"} {
      return [$load getInst]
    }
    set output [[$load getInst] findITerm Y]
    if {$output eq "NULL"} {
      return ""
    }
    set net [$output getNet]
  }
  return ""
}

# Scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [source_port_of [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 911 "[$inst getName] has no clock port behind its CLK pin"
  }
  dict lappend flops_by_clock $clock $inst
}

# A synchronizer's first stage never ends a chain, because its output must feed
# only the second stage. Each first stage therefore travels with its second stage.
set first_stages {}
set synchronized [env_var_or_empty SCAN_SYNCHRONIZED_PORTS]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]
      && [source_port_of [$inst findITerm D]] in $synchronized} {
    lappend first_stages $inst
  }
}

# Position of a flop along the chains' path, in database units: {along across}.
# In a level without partitions that is its x and y, so that the chains run in strips
# from west to east. At the top the registers stand in the band above the partitions'
# row, the west column beside it and the south strip below it. There the path runs
# along the band from east to west, down the column and along the strip from west to
# east, so that no hop between neighbours in a chain crosses a partition. In T5 the
# strips ran north to south across the partitions, and hops of 195 um from the strip to
# the band had a slew of up to 761 ps at SS.
# The flow sources this script inside a procedure, so the shared values are global.
set ::partition_box ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sdm_partition"} {
    continue
  }
  set box [$inst getBBox]
  if {$::partition_box eq ""} {
    set ::partition_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $::partition_box x0 y0 x1 y1
    set ::partition_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
set ::core_box [$block getCoreArea]
proc path_position {x y} {
  if {$::partition_box eq ""} {
    return [list $x $y]
  }
  lassign $::partition_box west low east high
  set core_west [$::core_box xMin]
  set core_east [$::core_box xMax]
  set band_length [expr {$core_east - $core_west}]
  set column_length [expr {$high - $low}]
  if {$y < $high && $y > $low && $x >= $west} {
    # Between partitions: the nearer of band and strip
    set y [expr {$high - $y < $y - $low ? $high : $low}]
  }
  if {$y >= $high} {
    return [list [expr {$core_east - $x}] $y]
  } elseif {$y > $low} {
    return [list [expr {$band_length + $high - $y}] $x]
  }
  return [list [expr {$band_length + $column_length + $x - $core_west}] $y]
}

# Manhattan distance between two instances
proc hop_um {from to} {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffers 0

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {clock indices} $::env(SCAN_CHAINS) {
  if {![dict exists $flops_by_clock $clock]} {
    utl::error FLW 912 "No scan flops on $clock"
  }

  # Units: single flops, and synchronizer pairs in shift order
  set followers {}
  foreach inst $first_stages {
    if {[lsearch -exact [dict get $flops_by_clock $clock] $inst] < 0} {
      continue
    }
    set second [next_stage_of $inst]
    if {$second eq ""} {
      utl::error FLW 913 "Synchronizer [$inst getName] has no second stage"
    }
    dict set followers $inst $second
  }
  set units {}
  foreach inst [dict get $flops_by_clock $clock] {
    if {$inst in [dict values $followers]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $followers $inst]} {
      lappend members [dict get $followers $inst]
    }
    lassign [$inst getLocation] x y
    lappend units [list {*}[path_position $x $y] $members]
  }

  # Strips of equal flop count along the path (west to east in a partition), one chain each
  set units [lsort -integer -index 0 $units]
  set chain_count [llength $indices]
  set total [llength [dict get $flops_by_clock $clock]]
  set strips {}
  set strip {}
  set filled 0
  set chain 1
  foreach unit $units {
    lappend strip $unit
    incr filled [llength [lindex $unit 2]]
    if {$chain < $chain_count && $filled >= $chain * $total / double($chain_count)} {
      lappend strips $strip
      set strip {}
      incr chain
    }
  }
  lappend strips $strip

  foreach strip $strips index $indices {
    # Columns of about 8 um, an even number, so that the chain ends on the edge it starts from
    set low_x [lindex $strip 0 0]
    set high_x [lindex $strip end 0]
    set width_um [expr {($high_x - $low_x) / double([$block getDbUnitsPerMicron])}]
    set columns [expr {max(2, 2 * round($width_um / 16.0))}]
    set per_column [expr {int(ceil([llength $strip] / double($columns)))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set members [lrange $strip [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
      if {$column % 2 == 0} {
        set members [lsort -integer -decreasing -index 1 $members]
      } else {
        set members [lsort -integer -increasing -index 1 $members]
      }
      foreach unit $members {
        lappend order {*}[lindex $unit 2]
      }
    }

    # Stitch
    # A hop longer than 10 um gets a buffer beside the flop that drives it, so that
    # the long SI wire never loads a functional QN net.
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set driver ""
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      if {$driver ne "" && [hop_um $driver $inst] > 10.0} {
        incr buffers
        set buffer [odb::dbInst_create $block $buffer_master "scan_hop_buffer_$buffers"]
        set hop [odb::dbNet_create $block "scan_hop_$buffers"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $hop
        lassign [$driver getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set previous $hop
      }
      $si connect $previous
      set previous [output_net $inst QN]
      set driver $inst
    }
    # The port's old driver, a tie cell behind the buffer that synthesis puts on a
    # port, loses its loads here. It goes back to the tie, because write_verilog would
    # keep its net under the port's name and so give the port a second driver.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    # The port gets a buffer of its own beside its pin, as every other output has, so
    # that the last flop's QN carries neither the port's load nor the wire to it.
    set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    set port_net [odb::dbNet_create $block "scan_out_buffered_$index"]
    [$port_buffer findITerm A] connect $previous
    [$port_buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$port_buffer getMaster] getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$port_buffer getMaster] getHeight])}]
    $port_buffer setLocation $x $y
    $port_buffer setPlacementStatus PLACED
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set driver ""
      set loads 0
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set next [[$driver findITerm A] getNet]
      } elseif {[string match TIE* $master]} {
        set next "NULL"
      } else {
        break
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
      set tied $next
    }

    puts $report "chain $index clock $clock length [llength $order]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
    utl::info FLW 914 "Scan chain $index on $clock: [llength $order] flops"
  }
}
close $report
utl::info FLW 915 "Buffered $buffers long scan hops"
