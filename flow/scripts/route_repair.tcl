# Repair on the routed wires, for the top's route step (detail_route_post_top.tcl): its
# procedures. A pass can also be run on its own on a routed database.

# Pins that the detailed router reported without an access point (DRT-1231) in the logs
# written since this file was read
set ::route_repair_started [clock seconds]
proc route_repair_stuck_pins {} {
  set pins {}
  if {![info exists ::env(LOG_DIR)]} {
    return $pins
  }
  foreach log [glob -nocomplain $::env(LOG_DIR)/*.log] {
    if {[file mtime $log] < $::route_repair_started} {
      continue
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Extraction runs in a session of its own on a copy of the database: extracted in this
# session, the routed wires no longer counted as routes for the detailed router (a trial on
# T13 ended its first pass with 560,892 violations, against none at that point in the
# partition's ECO round R1, which reads parasitics from a file).
proc route_repair_extract {} {
  set base $::env(RESULTS_DIR)/5_2_route_repair
  write_db $base.odb
  set script [open $base.tcl w]
  puts $script "read_db $base.odb"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $base.spef"
  close $script
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  if {[catch {exec $openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $base.tcl > $base.log 2>@1} message]
      || ![file exists $base.spef]} {
    utl::error FLW 976 "Extraction for the routed repair failed ($message); see $base.log"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $base.spef
  }
  file delete $base.odb $base.spef $base.tcl
}

proc route_repair_summary {label} {
  set parts {}
  foreach name $::env(CORNERS) {
    foreach {delay kind} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $name -sort_by_slack -group_path_count 1] 0]
      set slack [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
      lappend parts "$kind $name $slack ps"
    }
  }
  utl::info FLW 971 "Routed repair, $label: [join $parts {, }];\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# A master's name without its threshold suffix (ASAP7: _L, _R, _SL)
proc route_repair_vt_stem {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {_ASAP7_75t} stem
  return $stem
}

# Buffers and inverters whose output edge comes within margin percent of the slew limit
# (320 ps, the kit's limit at SS) at any corner get the smallest drive of the same family
# and threshold with at least twice theirs. repair_design in this session, which times
# the extracted wires but estimates its own edits without them (EST-0027), left T16 with
# 19 such drivers over 288 ps, two of them over the limit (INVx1 and BUFx2 driving 20 to
# 48 fF of wire to three partitions' pins).
proc route_repair_upsize_drivers {block margin} {
  set threshold [expr {320.0 * (1.0 - $margin / 100.0)}]
  set db [ord::get_db]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} $master -> kind drive flavour vt]
        || [$inst isDoNotTouch]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/Y]
    if {$pin eq "" || [get_property $pin slew_max] <= $threshold} {
      continue
    }
    set choice ""
    foreach size {2 3 4 5 6 8 10 11 12 13 16 24} {
      if {$size < 2 * $drive} {
        continue
      }
      foreach suffix {"" f} {
        set name ${kind}x${size}${suffix}_ASAP7_75t_$vt
        if {$choice eq "" && [$db findMaster $name] ne "NULL" && [get_lib_cells -quiet */$name] ne ""} {
          set choice $name
        }
      }
    }
    if {$choice ne ""} {
      $inst swapMaster [$db findMaster $choice]
      incr count
    }
  }
  return $count
}

# Drivers of the partitions' data inputs sized up until the edge at each pin is within the
# slew margin of PARTITION_PIN_SLEW (ps); 0 leaves them as they are. The partitions' timing views are written with an
# ideal edge at their inputs, and a slow edge into the first cell behind a pin (an input
# hold buffer, mostly BUFx2) adds delay that they do not carry: flat timing of S22 read
# u_axi_regs/prior_7[3] into u_partition_3 at -26.0 ps where the top on the views read it
# met, the partition's first hold buffer taking 137.4 ps on the edge of a BUFx2 that the
# repair had put in front of the pin, and u_partition_1/input2205/A at 336.2 ps against 320
# behind a pin that the top held at 288. In the kit's SS tables a BUFx2 at 2.9 fF takes
# 29.7 ps on a 10 ps edge, 56 ps on 100 ps and 86 ps on 320 ps.
#
# Sizing keeps each net's wires and its extracted parasitics, so the timing read after it
# is exact. A first attempt (T21) buffered these nets instead, by repair_design with the
# design's limit at 100 ps for one call and every other net held: it added 308 buffers on
# 214 nets, which the repair's timing read on estimates (setup +8.2 ps), and routed they
# left u_axi_regs/cfg_grid[2] into u_partition_3 at -131.4 ps through a chain of eight
# buffers.
#
# Only buffers and inverters are sized, in up to three steps, each to the smallest drive of
# the same family and threshold with at least twice theirs; a pin whose driver is of
# another kind is counted as left.
proc route_repair_partition_inputs {block limit margin} {
  set threshold [expr {$limit * (1.0 - $margin / 100.0)}]
  set db [ord::get_db]
  set partitions [get_cells -quiet -filter "ref_name == sdm_partition"]
  if {[llength $partitions] != 4} {
    utl::error FLW 983 "[llength $partitions] partitions found for the input slew repair, 4 expected"
  }
  set sized 0
  for {set step 1} {$step <= 3} {incr step} {
    set over 0
    set left {}
    set drivers [dict create]
    foreach pin [get_pins -of_objects $partitions -filter "direction == input"] {
      if {[get_property $pin is_clock] || [get_property $pin slew_max] <= $threshold} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
        continue
      }
      incr over
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
      if {$driver eq ""} {
        lappend left [get_full_name $pin]
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} $master -> kind drive flavour vt]} {
        lappend left [get_full_name $pin]
        continue
      }
      dict set drivers [$inst getName] [list $inst $kind $drive $vt]
    }
    set changed 0
    dict for {name entry} $drivers {
      lassign $entry inst kind drive vt
      set choice ""
      foreach size {2 3 4 5 6 8 10 11 12 13 16 24} {
        if {$size < 2 * $drive} {
          continue
        }
        foreach suffix {"" f} {
          set candidate ${kind}x${size}${suffix}_ASAP7_75t_$vt
          if {$choice eq "" && [$db findMaster $candidate] ne "NULL" && [get_lib_cells -quiet */$candidate] ne ""} {
            set choice $candidate
          }
        }
      }
      if {$choice ne ""} {
        $inst swapMaster [$db findMaster $choice]
        incr changed
      }
    }
    incr sized $changed
    utl::info FLW 985 "Routed repair, partition inputs, step $step: $over pins over [format %.0f $threshold] ps,\
      $changed drivers sized up, [llength $left] pins with a driver that is not a buffer or inverter"
    if {!$changed} {
      break
    }
  }
  set over {}
  foreach pin [get_pins -of_objects $partitions -filter "direction == input"] {
    if {![get_property $pin is_clock] && [get_property $pin slew_max] > $threshold} {
      lappend over "[get_full_name $pin] [format %.1f [get_property $pin slew_max]]"
    }
  }
  utl::info FLW 984 "Routed repair: $sized drivers of partition inputs sized up; [llength $over] pins left over\
    [format %.0f $threshold] ps[expr {[llength $over] ? ": [join [lrange $over 0 9] {, }]" : ""}]"
}

# Standard cells by name, with master and place
proc route_repair_census {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match {FILLER*} [$master getName]]
        && ![string match {DECAP*} [$master getName]] && ![string match {TAPCELL*} [$master getName]]} {
      dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    }
  }
  return $cells
}

# One pass: a global route of the routed design, extraction, the repairs, legal places for
# the new and changed cells, and routing of their nets
proc route_repair_pass {pass} {
  set block [ord::get_db_block]
  # The global router must hold routes of its own before any cell changes: with only the
  # guides stored in the database, the detailed router took every net as new (a trial on
  # T13's routed database ended its first pass with 1.49 million violations, against 14,974
  # on the first route). The partition's ECO rounds route globally first in the same way.
  remove_fillers
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
  global_route -congestion_iterations 10 -allow_congestion

  route_repair_extract
  route_repair_summary "pass $pass, before"
  set start [route_repair_census $block]

  # Port registers' clock arrivals to the mean on the routed wires, by threshold swaps of clock
  # cells in place (see clock_balance.tcl), in the first pass, before the repairs read timing
  if {$pass == 1 && $::env(CLOCK_BALANCE_STEPS) > 0} {
    source flow/scripts/clock_balance.tcl
    clock_balance_ports $::env(CLOCK_BALANCE_TARGET) $::env(CLOCK_BALANCE_STEPS) 0
    route_repair_summary "pass $pass, after the clock balance"
  }

  # The clock network stays as it is
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set_dont_touch [get_nets -quiet [$net getName]]
    }
  }

  # Edits open an incremental global route, so that every changed net is routed again
  global_route -start_incremental

  # Clock leaves whose registers see more than ROUTE_REPAIR_CLOCK_SLEW at the slow corner get
  # their buffer next to them (see clock_leaf_pull.tcl)
  source flow/scripts/clock_leaf_split.tcl
  source flow/scripts/clock_leaf_pull.tcl
  set pulled [pull_leaf_drivers $block $::env(ROUTE_REPAIR_CLOCK_SLEW)]
  utl::info FLW 975 "Routed repair, pass $pass: [llength $pulled] clock leaf buffers moved to their registers"
  set_dont_use [concat [get_lib_cells *x1p*_ASAP7*] [get_lib_cells *xp*_ASAP7*] [get_lib_cells SDF*] \
    [get_lib_cells ICG*] [get_lib_cells DFFHQx4_ASAP7*]]
  repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -verbose
  if {$::env(PARTITION_PIN_SLEW) > 0} {
    route_repair_partition_inputs $block $::env(PARTITION_PIN_SLEW) $::env(ROUTE_REPAIR_SLEW_MARGIN)
  }

  # Setup on the routed wires, before the hold buffers take their share (in T13R they cost
  # 3.1 ps on the worst path): Vt swaps and sizing only, as in the ECO rounds, registers held
  # so that their clock pins keep their load.
  set route_repair_setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN)
  set held_registers [get_cells -quiet -of_objects [get_pins -quiet -of_objects [all_registers] \
    -filter "is_clock == 1"]]
  set_dont_touch $held_registers
  repair_timing -setup -setup_margin $route_repair_setup_margin -sequence vt_swap,sizeup -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal -verbose
  unset_dont_touch $held_registers

  # Hold to its margin in the first pass; later passes only mend misses, since each hold
  # buffer costs the setup that the pass has just won
  set hold_margin [expr {$pass == 1 ? $::env(ROUTE_REPAIR_HOLD_MARGIN) : 0}]
  set cells_before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $hold_margin -verbose
  # Hold buffers take over loads and wire of their own; in the trial on T13, 3 of 49 slew
  # violations were left after one pass, so slew is repaired again after them. Without new
  # buffers there is nothing to repair again: in T14's second pass, after Vt swaps alone,
  # this call stopped on a net whose global route it could not rebuild (RSZ-0074), and a
  # stop here is taken as a warning, the extraction after the pass judging the result.
  if {[llength [$block getInsts]] > $cells_before} {
    if {[catch {repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -verbose} message]} {
      utl::warn FLW 977 "Routed repair, pass $pass: the slew repair after the hold buffers stopped ($message)"
    }
  }

  # Weak buffers and inverters still near the slew limit get a stronger drive
  set upsized [route_repair_upsize_drivers $block $::env(ROUTE_REPAIR_SLEW_MARGIN)]
  utl::info FLW 979 "Routed repair, pass $pass: $upsized buffers and inverters near the slew limit given twice their drive"

  # Legal places for new and resized cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lrange [dict get $start $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed or moved lose their wires and are routed again
  set final [route_repair_census $block]
  set nets [dict create]
  set added 0
  set changed 0
  set swapped 0
  dict for {name entry} $final {
    if {[dict exists $start $name] && [lrange [dict get $start $name] 0 2] eq [lrange $entry 0 2]} {
      continue
    }
    if {[dict exists $start $name]} {
      incr changed
    } else {
      incr added
    }
    # A threshold swap in place keeps its wires: the variants differ only in their implant
    # layer. In T14 every changed cell's nets were routed again, and a Vt-swapped buffer's
    # net to three partitions (net13686) came back 7.8 ps over the slew limit at SS (S18).
    if {[dict exists $start $name] && [lrange [dict get $start $name] 1 2] eq [lrange $entry 1 2]
        && [route_repair_vt_stem [lindex [dict get $start $name] 0]] eq [route_repair_vt_stem [lindex $entry 0]]} {
      incr swapped
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set removed 0
  dict for {name entry} $start {
    if {![dict exists $final $name]} {
      incr removed
    }
  }
  utl::info FLW 972 "Routed repair, pass $pass: $added cells added, $changed resized or moved ($swapped of them\
    threshold swaps in place, their wires kept), $removed removed; [dict size $nets] nets routed again"
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # The router can stop on a pin without an access point (DRT-1231) on a net that was not
  # touched: such nets lose their wires too, and the router runs again, at most three times.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt \
        -droute_end_iter $::env(ROUTE_REPAIR_ITERATIONS) -verbose 1} message]} {
      break
    }
    # The router names the pin in its log only: the nets are those of the pins that this
    # session's logs name (in T14's second pass u_pilot_unit/difference_turn[0]$_DFF_P_/SI,
    # whose pin the database still gave access points), and of any signal pin left with
    # no access point
    set stuck {}
    foreach pin [route_repair_stuck_pins] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [lsearch -exact $stuck [[$iterm getNet] getName]] < 0} {
        lappend stuck [[$iterm getNet] getName]
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
          continue
        }
        if {![llength [$iterm getPrefAccessPoints]] && [lsearch -exact $stuck [$net getName]] < 0} {
          lappend stuck [$net getName]
        }
      }
    }
    if {[llength $stuck] > 200} {
      utl::error FLW 978 "Detailed route after the routed repair failed ($message), and [llength $stuck]\
        nets have a pin without an access point"
    }
    foreach name $stuck {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    if {$attempt == 3 || ![llength $stuck]} {
      utl::error FLW 973 "Detailed route after the routed repair failed: $message"
    }
    utl::warn FLW 974 "Detailed route stopped ($message); wires removed from [join $stuck {, }]"
  }
}

# Whether the routed design still misses setup or hold at a corner, or the slew limit
proc route_repair_needed {} {
  foreach name $::env(CORNERS) {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $name -sort_by_slack -group_path_count 1] 0]
      if {$path ne "" && [get_property $path slack] < 0} {
        return 1
      }
    }
  }
  return [expr {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
}
