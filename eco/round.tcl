# One timing ECO round on a routed level: sizing, Vt swaps, buffering and moves within the cell
# cap, then routing of the touched nets only
# Environment (set by flow/make/eco.mk):
#   ECO_IN, ECO_FROZEN           routed database of this round's start, and of the frozen level
#   ECO_SPEF_SLOW, ECO_SPEF_FAST parasitics of ECO_IN at each corner
#   ECO_SDC, SLOW_LIBS, FAST_LIBS, FLOW_HOME
#   ECO_ROUND, ECO_OUT_DIR, ECO_LIST, ECO_TOTAL
#   ECO_CAP_PERCENT, ECO_BUDGET (optional, tighter), ECO_SETUP_MARGIN, ECO_HOLD_MARGIN (ps)
#   ECO_PARASITICS (extracted or global_route)
#   ECO_WIRE_DELAY (ps): a failing path's net whose wire takes longer moves to the upper layers
#   ECO_MOVE_SLEW (ps), ECO_MOVE_SLACK (ps): a gate with a slower output edge, on a path with less
#     slack, gets its loads moved next to it
#   ECO_SWAP_HOLD (ps): a failing path's L or R cell whose pins have this much hold slack becomes SLVT
#   ECO_ISOLATE_SLEW (ps): a failing path's partition pin or register output with a slower edge gets a
#     buffer beside it that takes its whole load
#   ECO_REPEAT_WIRE (ps), ECO_REPEAT_LENGTH (um): a failing path's wire that takes this long over this
#     distance gets a repeater midway, which takes the loads at the far end
#   ECO_REPAIR_MARGIN (ps): the setup margin of repair_timing after the steps above
#   ECO_TOP_LAYER, ECO_ROUTE_ITERATIONS, ECO_DRY (stops before routing and writes nothing)

foreach variable {ECO_IN ECO_FROZEN ECO_SPEF_SLOW ECO_SPEF_FAST ECO_SDC SLOW_LIBS FAST_LIBS FLOW_HOME
    ECO_ROUND ECO_OUT_DIR ECO_LIST ECO_TOTAL ECO_CAP_PERCENT ECO_SETUP_MARGIN ECO_HOLD_MARGIN
    ECO_PARASITICS ECO_WIRE_DELAY ECO_MOVE_SLEW ECO_MOVE_SLACK ECO_SWAP_HOLD ECO_ISOLATE_SLEW ECO_REPEAT_WIRE
    ECO_REPEAT_LENGTH ECO_REPAIR_MARGIN ECO_TOP_LAYER ECO_ROUTE_ITERATIONS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "ECO ERROR $variable is not set"
    exit 2
  }
}
foreach file [list $::env(ECO_IN) $::env(ECO_FROZEN) $::env(ECO_SPEF_SLOW) $::env(ECO_SPEF_FAST) $::env(ECO_SDC)] {
  if {![file exists $file]} {
    puts "ECO ERROR $file does not exist"
    exit 2
  }
}
set dry [expr {[info exists ::env(ECO_DRY)] && $::env(ECO_DRY) eq "1"}]

# Cells by name: master and place, standard cells only
proc is_standard {master} {
  set name [$master getName]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    return 0
  }
  return [expr {[$master getType] ne "CORE_WELLTAP"}]
}
proc census {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_standard $master]} {
      dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
    }
  }
  return $cells
}

# Changes from one census to another: instance, change, old cell, new cell
proc vt_of {cell} {
  regexp {_ASAP7_75t_([A-Z]+)$} $cell -> vt
  return $vt
}
proc changes {before after} {
  set rows {}
  dict for {name now} $after {
    lassign $now cell x y
    if {![dict exists $before $name]} {
      lappend rows [list $name added - $cell]
      continue
    }
    lassign [dict get $before $name] old_cell old_x old_y
    if {$old_cell ne $cell} {
      set same_size [expr {[regsub {_[A-Z]+$} $old_cell {}] eq [regsub {_[A-Z]+$} $cell {}]}]
      lappend rows [list $name [expr {$same_size ? "vt" : "resized"}] $old_cell $cell]
    } elseif {$old_x != $x || $old_y != $y} {
      lappend rows [list $name moved $old_cell $cell]
    }
  }
  dict for {name old} $before {
    if {![dict exists $after $name]} {
      lappend rows [list $name removed [lindex $old 0] -]
    }
  }
  return $rows
}

# Frozen level
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_FROZEN)
set frozen [census [[$frozen_db getChip] getBlock]]
set frozen_count [dict size $frozen]
set cap [expr {int(floor($::env(ECO_CAP_PERCENT) / 100.0 * $frozen_count))}]
odb::dbDatabase_destroy $frozen_db

# Corners and design
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set design [$block getName]
set target [expr {$design eq "kearney_sdm" ? "eco-top" : "eco-partition"}]
set ::env(FLOW_SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source flow/scripts/wire_rc.tcl
set top_layer $::env(ECO_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# The global router must hold routes before any cell changes: the database's stored
# guides make it follow every change, and without routes of its own it crashes there.
remove_fillers
global_route
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set start [census $block]
set used_before [llength [changes $frozen $start]]
set budget [expr {$cap - $used_before}]
if {[info exists ::env(ECO_BUDGET)] && $::env(ECO_BUDGET) ne "" && $::env(ECO_BUDGET) < $budget} {
  set budget $::env(ECO_BUDGET)
}
puts "ECO $design round $::env(ECO_ROUND): frozen $frozen_count standard cells, cap $cap,\
  $used_before touched before this round, budget $budget"
if {$budget <= 0} {
  puts "ECO ERROR no cells left under the cap"
  exit 1
}

# Timing summary
proc worst {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    return "-"
  }
  return [format %.1f [get_property $path slack]]
}
proc failing {delay corner} {
  llength [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
}
proc slvt_share {block} {
  set standard 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_standard $master]} {
      incr standard
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  return [format %.2f [expr {100.0 * $slvt / $standard}]]
}
proc summary {label block} {
  puts [format "ECO %-6s setup SS %7s ps (%d failing), setup FF %7s, hold SS %7s, hold FF %7s (%d failing), SLVT %s%%" \
    $label [worst max slow] [failing max slow] [worst max fast] [worst min slow] [worst min fast] \
    [failing min fast] [slvt_share $block]]
}
summary before $block
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1

# The frozen parts: clock network, macros and registers stay as they are
set_dont_use [concat [get_lib_cells *x1p*_ASAP7*] [get_lib_cells *xp*_ASAP7*] [get_lib_cells SDF*] \
  [get_lib_cells ICG*] [get_lib_cells DFFHQx4_ASAP7*]]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [get_nets -quiet [$net getName]]
    foreach iterm [$net getITerms] {
      set_dont_touch [get_cells -quiet [[$iterm getInst] getName]]
    }
  }
}
foreach clock_pin [get_pins -quiet -of_objects [all_registers] -filter "is_clock == 1"] {
  set_dont_touch [get_cells -of_objects $clock_pin]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Parasitics for the repair. With the extracted ones the round only swaps Vt and sizes,
# and the resized cells' nets get global-route estimates. Buffering crashed there in the
# trial on P8 (it ran before the global route above), and an estimate read ahead of the
# extracted parasitics stops the resizer (EST-0104). Global-route parasitics allow
# buffering but read about 25 ps worse than extraction on P8's worst paths.
if {$::env(ECO_PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
  set moves {vt_swap sizeup buffer}
} elseif {$::env(ECO_PARASITICS) eq "extracted"} {
  set moves {vt_swap sizeup}
} else {
  puts "ECO ERROR ECO_PARASITICS is $::env(ECO_PARASITICS), not extracted or global_route"
  exit 2
}
summary repair $block

# Long wires on the failing paths
# A net whose wire delay on a failing path reaches ECO_WIRE_DELAY, and which runs mostly
# below M4, is routed again on M4 and up. This touches no cell. The global router has no
# layer range for a single net, but it keeps a non-leaf clock net on the clock layers, so
# these nets are marked as clock nets while it routes them, and as signals again after.
# Timing here keeps their extracted parasitics from the start: estimating one net again
# (est::estimate_parasitic_net) crashed in EST, so their gain shows only at sign-off.
proc low_share {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set low 0
  set all 0
  set level 0
  set previous {}
  # Decoder codes: 0 to 3 start a path on a layer, 4 and 5 are points, 6 and 7 vias, 12 the end
  while {[set op [$decoder next]] != 12} {
    if {$op <= 3} {
      set level [[$decoder getLayer] getRoutingLevel]
      set previous {}
    } elseif {$op == 6 || $op == 7} {
      set via [expr {$op == 6 ? [[$decoder getVia] getTechVia] : [$decoder getTechVia]}]
      if {$via ne "NULL"} {
        set bottom [[$via getBottomLayer] getRoutingLevel]
        set level [expr {$level == $bottom ? [[$via getTopLayer] getRoutingLevel] : $bottom}]
      }
    } elseif {$op == 4 || $op == 5} {
      set point [$decoder getPoint]
      if {[llength $previous]} {
        set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        incr all $length
        if {$level < 4} {
          incr low $length
        }
      }
      set previous $point
    }
  }
  return [expr {$all ? double($low) / $all : 0.0}]
}
proc long_wires {margin threshold} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input" && [get_property $previous direction] ne "input"} {
        set delay [expr {$arrival - $previous_arrival}]
        set net [get_nets -of_objects $pin]
        if {$delay >= $threshold && ![dict exists $found [get_full_name $net]]} {
          dict set found [get_full_name $net] [list $delay [sta::sta_to_db_net $net] $net]
        }
      }
      set previous $pin
      set previous_arrival $arrival
    }
  }
  return $found
}
set raised [dict create]
dict for {name entry} [long_wires $::env(ECO_SETUP_MARGIN) $::env(ECO_WIRE_DELAY)] {
  lassign $entry delay net
  set share [low_share $net]
  if {$share > 0.5 && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
    dict set raised $name $entry
    puts [format "ECO long wire %s: %.1f ps, %.0f%% below M4" $name $delay [expr {100 * $share}]]
  }
}
if {[dict size $raised]} {
  dict for {name entry} $raised {
    set net [lindex $entry 1]
    $net setSigType CLOCK
    odb::dbWire_destroy [$net getWire]
  }
  global_route
  dict for {name entry} $raised {
    [lindex $entry 1] setSigType SIGNAL
    report_wire_length -net [lindex $entry 2] -global_route -verbose
  }
  puts "ECO nets raised to M4 and up: [dict size $raised]"
}

# Cells on the failing paths, read once: a cell changed while paths are read frees them
# (a crash in PathExpanded)
proc failing_points {margin} {
  set points {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $margin] {
    foreach point [get_property $path points] {
      lappend points [get_full_name [get_property $point pin]]
    }
  }
  return [lsort -unique $points]
}
# A pin by its full name. Brackets in a cell's name must be escaped, or get_pins reads them
# as a pattern, while a partition's bus pin is found only unescaped: both are tried.
proc pin_named {name} {
  foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
    foreach pin [get_pins -quiet $pattern] {
      if {[get_full_name $pin] eq $name} {
        return $pin
      }
    }
  }
  return ""
}
set hold_start_fast [worst min fast]
set hold_start_slow [worst min slow]

# Vt swaps on the failing paths
# Every combinational LVT or RVT cell on a path within the setup margin takes the SLVT cell
# of the same size and footprint, so its wires stay and the extracted parasitics still
# hold. A cell is left as it is if any of its pins has less than ECO_SWAP_HOLD of hold
# slack, since the faster cell shortens its short paths too. repair_timing's own Vt swap
# works on the worst path first, and on T16 it stopped on a path with no LVT or RVT cell
# left to swap (E3).
set swapped 0
set swap_budget [expr {$budget / 2}]
foreach name [failing_points $::env(ECO_SETUP_MARGIN)] {
  set pin [pin_named $name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {![is_standard $master] || [$master isSequential] || [$inst isDoNotTouch]
      || ![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> stem]} {
    continue
  }
  set twin [get_lib_cells -quiet */${stem}_ASAP7_75t_SL]
  if {$twin eq ""} {
    continue
  }
  set hold_ok 1
  foreach other [get_pins -of_objects $cell] {
    set slack [get_property $other slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $::env(ECO_SWAP_HOLD)} {
      set hold_ok 0
    }
  }
  if {!$hold_ok} {
    continue
  }
  if {$swapped >= $swap_budget} {
    puts "ECO Vt swap budget of $swap_budget cells reached"
    break
  }
  replace_cell $cell [lindex $twin 0]
  incr swapped
}
puts "ECO Vt swaps on the failing paths: $swapped cells to SLVT"
summary swapped $block

# Buffers beside weak drivers that cannot be resized
# A partition's output pin or a register's output on a failing path whose edge is slower
# than ECO_ISOLATE_SLEW drives its wire directly: on T22 at 888.9 ps,
# u_partition_3/stat_phase[13] drove 32.8 fF at a 219 ps edge, and the partition's view
# gives 80 ps more delay there than at 1.5 fF. A buffer placed at the pin takes the net's
# loads, and the pin drives only the buffer: insert_buffer keeps the net on the loads'
# side and gives the driver a new one. Registers and partitions are do-not-touch in the
# round; the driver's flag is lifted for the insertion only, since its cell stays as it
# is. The buffers' nets have no extracted parasitics until routed, so their gain shows in
# full at sign-off. Each pass looks again, since the next weak pin shows once the worst
# is mended (stat_phase[4] after stat_phase[13] on T22).
set isolated_count 0
set isolated_drivers [dict create]
set dbu [$block getDbUnitsPerMicron]
for {set pass 1} {$pass <= 5} {incr pass} {
  set candidates {}
  foreach name [failing_points $::env(ECO_SETUP_MARGIN)] {
    set pin [pin_named $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {!([$master isBlock] || [$master isSequential])} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew < $::env(ECO_ISOLATE_SLEW)} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2
        || [llength [$net getBTerms]] || [dict exists $isolated_drivers $name]} {
      continue
    }
    lappend candidates [list $name [$net getName] $iterm $slew]
  }
  if {![llength $candidates]} {
    break
  }
  foreach entry $candidates {
    lassign $entry name net_name iterm slew
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
    }
    set driver [get_cells -of_objects [pin_named $name]]
    unset_dont_touch $driver
    set failed [catch {insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $net_name \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_$::env(ECO_ROUND)_isolate -net_name eco_$::env(ECO_ROUND)_isolate_net} message]
    set_dont_touch $driver
    dict set isolated_drivers $name 1
    if {$failed} {
      puts "ECO no buffer beside $name: $message"
      continue
    }
    incr isolated_count
    puts [format "ECO buffer beside %s (net %s, edge %.1f ps), pass %d" $name $net_name $slew $pass]
  }
}
puts "ECO weak drivers given a buffer: $isolated_count"
if {$isolated_count} {
  summary isolated $block
}

# Repeaters on long wires
# A net on a failing path whose wire from the driver to the path's load takes ECO_REPEAT_WIRE
# or more, over ECO_REPEAT_LENGTH um or more, gets a BUFx12f midway between the driver and
# that load, and the repeater takes every load nearer that load than the driver. Only
# failing paths qualify: within the setup margin, E7's first attempt also put repeaters on
# three met paths of the pilot unit and the configuration inputs. In S25's
# first top round, the buffer at u_partition_3/stat_phase[9] drove 90 um of wire to the
# estimator in the band: 27.6 ps of wire and an 85 ps edge at the XOR at its end, which
# then took 42.7 ps, and that endpoint missed by 2.7 ps. Nets raised above and nets of this
# round's new buffers are left out, since their timing here is not their routed one. The
# repeater's nets are timed without wire until routed, so the gain shows at sign-off.
proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return {}
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  return [list $x $y]
}
set long_nets {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max 0] {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "input" && [get_property $previous direction] ne "input"} {
      set delay [expr {$arrival - $previous_arrival}]
      if {$delay >= $::env(ECO_REPEAT_WIRE)} {
        lappend long_nets [list [get_full_name $previous] [get_full_name $pin] $delay]
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }
}
set repeated [dict create]
set repeater_count 0
foreach entry [lsort -index 2 -real -decreasing $long_nets] {
  lassign $entry driver_name load_name delay
  set driver [pin_named $driver_name]
  set load [pin_named $load_name]
  if {$driver eq "" || $load eq ""} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $load]]
  set net_name [$net getName]
  if {[dict exists $repeated $net_name] || [dict exists $raised $net_name] || [$net getSigType] ne "SIGNAL"
      || [llength [$net getBTerms]] || [string match *eco_* $net_name]} {
    continue
  }
  dict set repeated $net_name 1
  lassign [pin_xy $driver] driver_x driver_y
  lassign [pin_xy $load] load_x load_y
  set length [expr {double(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / $dbu}]
  if {$length < $::env(ECO_REPEAT_LENGTH)} {
    continue
  }
  set far {}
  foreach other [get_pins -of_objects [get_nets -of_objects $load]] {
    if {[get_property $other direction] ne "input"} {
      continue
    }
    lassign [pin_xy $other] x y
    if {$x eq ""} {
      continue
    }
    if {abs($x - $load_x) + abs($y - $load_y) < abs($x - $driver_x) + abs($y - $driver_y)} {
      lappend far $other
    }
  }
  if {![llength $far]} {
    continue
  }
  # Hold: the taken loads' arrivals lose the wire's delay here until routed (E7 first read
  # -25.2 ps of hold at FF from repeaters on met paths), so each needs that much hold slack
  # beyond ECO_SWAP_HOLD
  set hold_short ""
  foreach other $far {
    set slack [get_property $other slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $::env(ECO_SWAP_HOLD) + $delay} {
      set hold_short [format "%s has %.1f ps of hold" [get_full_name $other] $slack]
    }
  }
  if {$hold_short ne ""} {
    puts "ECO no repeater on $net_name: $hold_short"
    continue
  }
  set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
  set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
  # a partition's or register's flag is lifted for the insertion only, as above
  set driver_cell [get_cells -of_objects $driver]
  set held [[sta::sta_to_db_inst $driver_cell] isDoNotTouch]
  if {$held} {
    unset_dont_touch $driver_cell
  }
  set failed [catch {insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $far -location [list $x $y] \
    -buffer_name eco_$::env(ECO_ROUND)_repeater -net_name eco_$::env(ECO_ROUND)_repeater_net} message]
  if {$held} {
    set_dont_touch $driver_cell
  }
  if {$failed} {
    puts "ECO no repeater on $net_name: $message"
    continue
  }
  incr repeater_count
  puts [format "ECO repeater on %s: %s to %s, %.1f ps of wire over %.0f um, %d loads taken, at %.1f %.1f" \
    $net_name $driver_name $load_name $delay $length [llength $far] $x $y]
}
puts "ECO repeaters on long wires: $repeater_count"
if {$repeater_count} {
  summary repeated $block
}

# Setup: repair in steps, counting touched cells after each, until the margin is met or
# a tenth of the budget is left for hold
# The repair works to ECO_REPAIR_MARGIN. At the top that is 2 ps: with the setup margin of
# 10 ps it also resized cells on met paths, where a resize on a long buffered wire, timed on
# estimates, lost once its nets were routed again. In E6 three resized buffers and a moved
# gate cost the pilot unit's paths up to 20 ps; in E7 u_pilot_unit/place12762, a BUFx12f
# made a BUFx16f for a path with 4.0 ps to spare, took that path to -4.1 ps, as its two nets
# came out 12 ps slower. Without the repair (E7's third attempt, stopped while routing) the
# round read -4.2 ps at the estimator's window_phase[34], on extracted wires it had not touched.
set setup_margin $::env(ECO_REPAIR_MARGIN)
set setup_budget [expr {$budget - $budget / 10}]
set step 20
while {1} {
  set touched [llength [changes $start [census $block]]]
  set slack [worst max slow]
  puts "ECO setup step: $touched touched, worst $slack ps"
  if {$slack ne "-" && $slack >= $setup_margin} {
    break
  }
  if {$touched + 2 * $step > $setup_budget} {
    puts "ECO setup budget reached"
    break
  }
  repair_timing -setup -setup_margin $setup_margin -sequence [join $moves ,] -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal -max_iterations $step
  if {[llength [changes $start [census $block]]] == $touched && [worst max slow] == $slack} {
    puts "ECO setup repair makes no further progress"
    break
  }
}

# Hold at both corners with what is left
set touched [llength [changes $start [census $block]]]
set left [expr {$budget - $touched}]
# The margin is the round's aim, but a level that starts below it (the base top's hold at
# FF is about 2 ps) needs hold repair only where the round made hold worse than the start.
set hold_floor_fast [expr {min($::env(ECO_HOLD_MARGIN), $hold_start_fast)}]
set hold_floor_slow [expr {min($::env(ECO_HOLD_MARGIN), $hold_start_slow)}]
puts "ECO hold floor: fast $hold_floor_fast ps, slow $hold_floor_slow ps (the margin, or the start's hold if less)"
if {[worst min fast] < $hold_floor_fast || [worst min slow] < $hold_floor_slow} {
  if {"buffer" ni $moves} {
    puts "ECO ERROR hold needs buffers, which these parasitics do not allow: run with ECO_PARASITICS=global_route"
    exit 1
  }
  set percent [expr {100.0 * $left / [llength [$block getInsts]]}]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $percent
}

global_route -start_incremental

# Loads of slow drivers on the failing paths
# A gate whose output edge on a failing path is slower than ECO_MOVE_SLEW (on P10 the
# AOI21x1 of the sym_valid decode, at 80 ps) spends its time charging wire. Each of its
# loads on those paths that sits 5 um or more away moves next to it, if the load's other
# inputs have 50 ps to spare. The moves come after the incremental global route opens, so
# that it routes their nets again; timing here keeps the start's parasitics on them.
set move_distance 5.0
set side_slack 50.0
set dbu [$block getDbUnitsPerMicron]

# Only paths within ECO_MOVE_SLACK move cells. At the top it is 0: in E6 a gate moved on a
# path with 0.7 to 3.4 ps to spare, timed on the start's parasitics, cost that path and 20
# others up to 20 ps once routed. The partition keeps the setup margin, with which its
# round was signed off in S25.
# Candidates first: a cell moved while the paths are read frees them (a crash in PathExpanded)
set candidates {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_MOVE_SLACK)] {
  set driver ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [get_property $pin direction] eq "output"} {
      set driver [expr {$cell eq "" ? "" : $pin}]
      continue
    }
    if {$driver ne "" && [get_property $driver slew_max] >= $::env(ECO_MOVE_SLEW)} {
      lappend candidates [list $driver $pin [get_property $driver slew_max]]
    }
    set driver ""
  }
}

set moved [dict create]
foreach candidate $candidates {
  lassign $candidate driver pin slew
  set cell [get_cells -of_objects $pin]
  set source [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set load [sta::sta_to_db_inst $cell]
  if {[[$source getMaster] isBlock]} {
    # a partition's pin: its buffer comes from the step above, and the instance's origin
    # is no place for the load
    continue
  }
  if {[dict exists $moved [$load getName]] || [$load isDoNotTouch] || [[$load getMaster] isSequential]
      || ![is_standard [$load getMaster]]} {
    continue
  }
  lassign [$source getLocation] source_x source_y
  lassign [$load getLocation] load_x load_y
  set distance [expr {double(abs($source_x - $load_x) + abs($source_y - $load_y)) / $dbu}]
  if {$distance < $move_distance} {
    continue
  }
  set spare 1
  foreach other [get_pins -of_objects $cell -filter "direction == input"] {
    if {$other ne $pin && [get_property $other slack_max] < $side_slack} {
      set spare 0
    }
  }
  if {!$spare} {
    continue
  }
  $load setLocation $source_x $source_y
  dict set moved [$load getName] 1
  puts [format "ECO moved %s (%s) next to %s (%s): %.1f um, its edge %.1f ps" [$load getName] \
    [[$load getMaster] getName] [$source getName] [[$source getMaster] getName] $distance $slew]
}
puts "ECO cells moved to slow drivers: [dict size $moved]"

# Legal places for new and changed cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [dict get $start $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set final [census $block]
set rows [changes $start $final]
set total [llength [changes $frozen $final]]
summary after $block
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1
if {[dict size $raised] || [dict size $moved]} {
  puts "ECO the after line keeps the start's extracted parasitics on raised nets and moved cells' nets"
}
puts "ECO round $::env(ECO_ROUND): [llength $rows] cells touched, $total of $frozen_count since the frozen level (cap $cap)"

# Touched cells of this round, and the running total of the level
set counts [dict create added 0 removed 0 resized 0 vt 0 moved 0]
foreach row $rows {
  dict incr counts [lindex $row 1]
}
if {!$dry} {
  file mkdir [file dirname $::env(ECO_LIST)]
  set out [open $::env(ECO_LIST) w]
  puts $out "# Generated by eco/round.tcl (make $target, round $::env(ECO_ROUND)) from [file tail [file dirname $::env(ECO_IN)]]/[file tail $::env(ECO_IN)]"
  if {[dict size $raised]} {
    puts $out "# nets routed again on M4 and up, no cell touched: [join [lsort [dict keys $raised]] {, }]"
  }
  puts $out "# instance\tchange\told cell\tnew cell"
  foreach row [lsort -index 0 $rows] {
    puts $out [join $row \t]
  }
  close $out

  set lines {}
  if {[file exists $::env(ECO_TOTAL)]} {
    set in [open $::env(ECO_TOTAL)]
    foreach line [split [read -nonewline $in] \n] {
      if {![string match #* $line] && [lindex [split $line \t] 0] ni [list round $::env(ECO_ROUND)]} {
        lappend lines $line
      }
    }
    close $in
  }
  lappend lines [join [list $::env(ECO_ROUND) [llength $rows] [dict get $counts resized] [dict get $counts vt] \
    [dict get $counts added] [dict get $counts moved] [dict get $counts removed] $total $frozen_count $cap \
    [format %.2f [expr {100.0 * $total / $frozen_count}]] [slvt_share $block]] \t]
  set out [open $::env(ECO_TOTAL) w]
  puts $out "# Generated by eco/round.tcl (make $target): each round's touched cells and the level's running total against the cap"
  puts $out [join {round touched resized vt added moved removed total frozen_cells cap total_percent slvt_percent} \t]
  puts $out [join $lines \n]
  close $out
}
if {$total > $cap} {
  puts "ECO ERROR $total cells touched since the frozen level, over the cap of $cap"
  exit 1
}
if {[slvt_share $block] > 32.0} {
  puts "ECO ERROR SLVT share [slvt_share $block]% over 32%"
  exit 1
}
if {$dry} {
  puts "ECO dry run: nothing routed or written"
  exit 0
}

# Routing of the touched nets only. A Vt swap keeps the cell's layout, so its nets keep
# their wires.
set nets {}
foreach row $rows {
  lassign $row name change
  if {$change in {added resized moved}} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
}
dict for {name entry} $raised {
  dict set nets $name [lindex $entry 1]
}
puts "ECO nets routed again: [dict size $nets]"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
dict for {name entry} $raised {
  [lindex $entry 1] setSigType CLOCK
}
global_route -end_incremental
dict for {name entry} $raised {
  [lindex $entry 1] setSigType SIGNAL
}

# The router can stop on a pin without access point (DRT-1231) on a net that was not
# touched (E4, on a register's scan enable pin). That net loses its wires too, and the
# router runs again.
set drc_report $::env(ECO_OUT_DIR)/eco_route_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
      -output_drc $drc_report -verbose 1} message]} {
    break
  }
  puts "ECO detailed route stopped: $message"
  # The router names the pin in the log only (the error carries its number): read the
  # round's log, which make writes to ECO_LOG, for the pins without access point.
  set pins {}
  if {[info exists ::env(ECO_LOG)] && [file exists $::env(ECO_LOG)]} {
    set in [open $::env(ECO_LOG)]
    foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $in]] {
      lappend pins $name
    }
    close $in
  }
  set stuck {}
  foreach name [lsort -unique $pins] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      puts "ECO pin $name: no such instance"
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend stuck [$net getName]
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$attempt == 3 || ![llength $stuck]} {
    puts "ECO ERROR detailed route failed"
    exit 1
  }
  puts "ECO wires removed from [join $stuck {, }]; routing again"
}

dict for {name entry} $raised {
  puts [format "ECO raised net %s routed %.0f%% below M4" $name [expr {100 * [low_share [lindex $entry 1]]}]]
}

# Fill in the three thresholds that the flow uses, and supplies
set fill_cells {}
foreach vt {L R SL} {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${base}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
write_db $::env(ECO_OUT_DIR)/6_1_fill.odb
puts "ECO round $::env(ECO_ROUND) written: $::env(ECO_OUT_DIR)/6_1_fill.odb"
