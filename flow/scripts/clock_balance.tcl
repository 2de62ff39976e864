# Port-register clock balance on routed or globally routed wires
#
# Sign-off holds each register at a port (the first after an input, the last before an
# output) within 5% of the period of its clock's mean register arrival, at every corner.
# The tree step balances on placement estimates. Routed, S18 (on T14) read the column's
# input registers 58 to 64 ps late at every corner and the south strip's 53 to 58 ps late
# at SS, and the last register of a scan chain, in the pilot unit's gated branch, 76.2 ps
# early at SS, against a window of 46.4 ps. The column's branch runs from the clock port
# in the west to a branch point in the south strip and back, 400 um of wire in two
# unbuffered nets (77 and 110 ps at SS, 62 and 93 ps at FF), which the estimates priced
# far lower; a lateness of wire does not shrink at the fast corner as a cell's does.
#
# The procedure reads the arrivals at every loaded corner and moves the clock cells above
# the port register furthest from its clock's mean, one move at a time, measuring again
# after each:
# - a threshold step (SLVT, LVT, RVT from fast to slow): a cell's delay changes in
#   proportion to the corner, and no wire changes, since the variants differ only in
#   their implant layer;
# - with structural moves allowed (before detailed routing): removing a delay buffer of
#   the tree builder's or the tree step's chains (its measured delay at each corner), or
#   adding a BUFx2 ahead of a cell.
# A move qualifies on a cell that clocks less than a quarter of its clock's registers (a
# move above that shifts the mean along), and when no port register below the cell would
# end further from the mean than the target or than it stands now. Of those, the move that
# brings the worst register nearest the mean at its worst corner goes first.

# The sign-off SDC procedures measure the arrivals as sign-off does
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Clock pins of the registers at ports, as STA pins
proc clock_balance_port_registers {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  # Scan enable and scan inputs are left out, as in functional mode, where sign-off holds
  # scan enable low (the flow leaves it free for the shift paths' hold repair)
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $sources && $name ne "scan_en" && ![string match {scan_in\[*} $name]} {
      lappend inputs $port
    }
  }
  set found [dict create]
  # Each search's paths are read before the next search, which frees them
  foreach search [list [list -from $inputs] [list -to [all_outputs]]] {
    foreach path [find_timing_paths {*}$search -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      foreach pin [list [get_property $path endpoint] [get_property $path startpoint]] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
        if {$clock_pin ne ""} {
          dict set found [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
  return [dict values $found]
}

# The input that carries the clock through a clock cell
proc clock_balance_clock_input {inst} {
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
      return $input
    }
  }
  return ""
}

# The odb clock cells above a register's clock pin, from the register up to the port
proc clock_balance_chain {pin} {
  set chain {}
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend chain $inst
    set iterm [clock_balance_clock_input $inst]
    if {$iterm eq ""} {
      break
    }
  }
  return $chain
}

# The same chain read through the timer, for a port register: {odb cell, its clock input
# and its output as timer pins} from the register up
proc clock_balance_timer_chain {pin} {
  set chain {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver ""
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver instance]
    set input ""
    foreach other [get_pins -quiet -of_objects $inst] {
      if {[get_property $other direction] eq "input" && [get_property $other lib_pin_name] in {A CLK}} {
        set input $other
      }
    }
    lappend chain [list [sta::sta_to_db_inst $inst] $input $driver]
    if {$input eq ""} {
      break
    }
    set pin $input
  }
  return $chain
}

# The same cell at the next threshold in a direction (-1 faster, +1 slower), or ""
proc clock_balance_step {master direction} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch $order $vt] + $direction}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $stem[lindex $order $index]
  set other [[ord::get_db] findMaster $name]
  if {$other eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $other
}

# {clock {pin {corner ps}}} for every register, and {clock {corner mean}}
proc clock_balance_measure {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set times [dict create]
  set means [dict create]
  dict for {clock pins} $latencies {
    set sums [dict create]
    set count 0
    dict for {pin corners} $pins {
      incr count
      dict for {corner time} $corners {
        set value [sta::time_sta_ui $time]
        dict set times $clock [get_full_name $pin] $corner $value
        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $value}]
      }
    }
    dict for {corner sum} $sums {
      dict set means $clock $corner [expr {$sum / $count}]
    }
  }
  return [list $times $means]
}

# Deviations from the mean of the port registers: {pin {corner ps}}
proc clock_balance_deviations {ports times means} {
  set deviations [dict create]
  foreach name $ports {
    dict for {clock pins} $times {
      if {[dict exists $pins $name]} {
        dict for {corner value} [dict get $pins $name] {
          dict set deviations $name $corner [expr {$value - [dict get $means $clock $corner]}]
        }
        dict set ::clock_balance_clock_of $name $clock
      }
    }
  }
  return $deviations
}

proc clock_balance_worst {deviations} {
  set worst 0.0
  set where ""
  dict for {name corners} $deviations {
    dict for {corner value} $corners {
      if {abs($value) > abs($worst)} {
        set worst $value
        set where "$name at $corner"
      }
    }
  }
  return [list $worst $where]
}

# A clock cell's own delay at each corner, {corner ps}, from its clock input to its output
proc clock_balance_cell_delay {input output} {
  if {$input eq "" || $output eq ""} {
    return {}
  }
  set before [::clock_arrival::at_vertex [lindex [$input vertices] 0] rise]
  set after [::clock_arrival::at_vertex [lindex [$output vertices] 0] rise]
  set delays [dict create]
  dict for {clock corners} $after {
    dict for {corner time} $corners {
      if {[dict exists $before $clock $corner]} {
        dict set delays $corner [expr {[sta::time_sta_ui $time] - [sta::time_sta_ui [dict get $before $clock $corner]]}]
      }
    }
    break
  }
  return $delays
}

# Whether a buffer is a deliberate delay cell: the tree builder's (delaybuf_) or the tree
# step's (*_clock_delay_*), on a net of its own
proc clock_balance_is_delay {inst} {
  set name [$inst getName]
  expr {[string match BUF* [[$inst getMaster] getName]]
    && ([string match delaybuf_* $name] || [string match *_clock_delay_* $name])}
}

# Moves: a threshold step, and with structure allowed, removing a delay buffer or adding one
proc clock_balance_remove {inst} {
  set block [ord::get_db_block]
  set input [[clock_balance_clock_input $inst] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst} {
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $held
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
proc clock_balance_add {inst master} {
  set block [ord::get_db_block]
  set index [incr ::clock_balance_added]
  set name clock_balance_delay_$index
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  set input [clock_balance_clock_input $inst]
  set feed [$input getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $input disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $input connect $net
  $inst setDoNotTouch $held
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $buffer
}

# After a structural move before detailed routing: the changed nets routed globally, and
# the parasitics of the global route read again
proc clock_balance_global_route_update {} {
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# Balances the port registers to within target ps of their clock's mean, with at most
# max_moves moves; with structure 1, delay buffers may be removed or added, and the
# procedure update, if given, is called after each such move to refresh the parasitics.
# Returns the number of moves.
proc clock_balance_ports {target max_moves structure {update ""}} {
  set ::clock_balance_clock_of [dict create]
  if {![info exists ::clock_balance_added]} {
    set ::clock_balance_added 0
  }
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set ports {}
  foreach pin [clock_balance_port_registers] {
    lappend ports [get_full_name $pin]
  }
  lassign [clock_balance_measure] times means
  set deviations [clock_balance_deviations $ports $times $means]
  lassign [clock_balance_worst $deviations] start_worst start_where
  utl::info FLW 980 "Clock balance: [dict size $deviations] port registers, furthest from the mean\
    [format %.1f $start_worst] ps ($start_where), target $target ps"

  set moves 0
  set counts [dict create vt 0 removed 0 added 0]
  set stuck {}
  while {$moves < $max_moves} {
    # Registers below each clock cell, and the port registers among them
    set below [dict create]
    set ports_below [dict create]
    dict for {clock pins} $times {
      dict for {name corners} $pins {
        foreach inst [clock_balance_chain [get_pins $name]] {
          dict incr below [$inst getName]
          if {[dict exists $deviations $name]} {
            dict lappend ports_below [$inst getName] $name
          }
        }
      }
    }

    # The port register furthest out, that still has a move
    set worst ""
    set worst_size 0.0
    dict for {name corners} $deviations {
      if {$name in $stuck} {
        continue
      }
      dict for {corner value} $corners {
        if {abs($value) > $target && abs($value) > $worst_size} {
          set worst $name
          set worst_size [expr {abs($value)}]
        }
      }
    }
    if {$worst eq ""} {
      break
    }
    set clock [dict get $::clock_balance_clock_of $worst]
    set register_count [dict size [dict get $times $clock]]

    # Candidate moves with their estimated effect at each corner
    set best ""
    set best_score $worst_size
    foreach entry [lreverse [clock_balance_timer_chain [get_pins $worst]]] {
      lassign $entry inst input output
      set cell [$inst getName]
      if {![dict exists $below $cell]} {
        continue
      }
      if {[dict get $below $cell] > $register_count / 4} {
        continue
      }
      set candidates {}
      set delays [clock_balance_cell_delay $input $output]
      foreach direction {-1 1} {
        set master [clock_balance_step [$inst getMaster] $direction]
        if {$master ne ""} {
          # A step changes a cell's delay by about a seventh, at least 0.5 ps
          set effect [dict create]
          dict for {corner delay} $delays {
            dict set effect $corner [expr {$direction * max(0.5, abs($delay) / 7.0)}]
          }
          lappend candidates [list vt $master $effect]
        }
      }
      if {$structure && [clock_balance_is_delay $inst] && [dict size $delays]} {
        set effect [dict create]
        dict for {corner delay} $delays {
          dict set effect $corner [expr {-$delay}]
        }
        lappend candidates [list removed "" $effect]
      }
      if {$structure} {
        # A BUFx2 on a short net: about the tree step's delay buffers (T14)
        set effect [dict create]
        dict for {corner delay} $delays {
          dict set effect $corner [dict get {slow 22.0 fast 10.0} [expr {$corner eq "fast" ? "fast" : "slow"}]]
        }
        lappend candidates [list added $delay_master $effect]
      }
      foreach candidate $candidates {
        lassign $candidate kind master effect
        if {![dict size $effect]} {
          continue
        }
        set fits 1
        foreach name [dict get $ports_below $cell] {
          dict for {corner value} [dict get $deviations $name] {
            set shift [expr {[dict exists $effect $corner] ? [dict get $effect $corner] : 0.0}]
            if {abs($value + $shift) > max(abs($value), $target)} {
              set fits 0
            }
          }
        }
        if {!$fits} {
          continue
        }
        set score 0.0
        dict for {corner value} [dict get $deviations $worst] {
          set shift [expr {[dict exists $effect $corner] ? [dict get $effect $corner] : 0.0}]
          set score [expr {max($score, abs($value + $shift))}]
        }
        if {$score < $best_score - 0.2} {
          set best [list $inst {*}$candidate]
          set best_score $score
        }
      }
    }
    if {$best eq ""} {
      lappend stuck $worst
      continue
    }

    lassign $best inst kind master effect
    set name [$inst getName]
    set old [[$inst getMaster] getName]
    set count [dict get $below $name]
    switch $kind {
      vt {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch $held
        set text "$name $old to [$master getName]"
      }
      removed {
        clock_balance_remove $inst
        set text "$name ($old) removed"
      }
      added {
        set buffer [clock_balance_add $inst $master]
        set text "[$buffer getName] ([$master getName]) added ahead of $name"
      }
    }
    dict incr counts $kind
    incr moves
    if {$kind ne "vt" && $update ne ""} {
      {*}$update
    }
    set values {}
    dict for {corner value} [dict get $deviations $worst] {
      lappend values "[format %.1f $value] ps at $corner"
    }
    utl::info FLW 981 "Clock balance: $text, $count registers below, for $worst at [join $values {, }]"
    lassign [clock_balance_measure] times means
    set deviations [clock_balance_deviations $ports $times $means]
  }
  lassign [clock_balance_worst $deviations] end_worst end_where
  utl::info FLW 982 "Clock balance: $moves moves ([dict get $counts vt] threshold steps,\
    [dict get $counts removed] delay buffers removed, [dict get $counts added] added);\
    furthest from the mean [format %.1f $end_worst] ps ($end_where), was [format %.1f $start_worst] ps;\
    [llength $stuck] port registers left without a move"
  return $moves
}
