# After the top's detailed route: repair on the routed database with extracted parasitics
#
# The repairs at global routing judge estimates. Routed, S17Q (on T13) read 49 pins over
# the 320 ps slew limit at SS (g_polarization[0].u_broadcast/_2910_/Y at 428 ps), and hold
# missed by 12.6 ps at SS on scan-in paths from the pilot unit's gated branch into the
# column's input registers and by 3.2 ps at FF from s_axi_wvalid: the flow's margin of
# 15 ps did not survive the routed wires. This step extracts the routed wires, repairs
# slew, capacitance, setup (sizing only) and hold at both corners on them, places the new and resized cells
# with every other cell held, and routes again only the nets whose pins changed. Clock
# leaves with too slow an edge at their registers get their buffer moved to them first.
# Environment: CORNERS, RCX_RULES, RESULTS_DIR, the routing layers; ROUTE_REPAIR_HOLD_MARGIN (ps),
# ROUTE_REPAIR_SLEW_MARGIN (percent), ROUTE_REPAIR_CLOCK_SLEW (ps), ROUTE_REPAIR_ITERATIONS
# (router passes).

foreach variable {CORNERS NUM_CORES RCX_RULES RESULTS_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
    ROUTE_REPAIR_HOLD_MARGIN ROUTE_REPAIR_SLEW_MARGIN ROUTE_REPAIR_CLOCK_SLEW ROUTE_REPAIR_ITERATIONS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    utl::error FLW 970 "$variable is not set for the repair after detailed routing"
  }
}

set block [ord::get_db_block]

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
route_repair_summary before
set start [route_repair_census $block]

# The clock network and macros stay as they are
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
utl::info FLW 975 "Routed repair: [llength $pulled] clock leaf buffers moved to their registers"
set_dont_use [concat [get_lib_cells *x1p*_ASAP7*] [get_lib_cells *xp*_ASAP7*] [get_lib_cells SDF*] \
  [get_lib_cells ICG*] [get_lib_cells DFFHQx4_ASAP7*]]
repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -verbose

# Setup on the routed wires, before the hold buffers take their share (in T13R they cost
# 3.1 ps on the worst path): Vt swaps and sizing only, as in the ECO rounds, registers held
# so that their clock pins keep their load.
set route_repair_setup_margin 5
set held_registers [get_cells -quiet -of_objects [get_pins -quiet -of_objects [all_registers] \
  -filter "is_clock == 1"]]
set_dont_touch $held_registers
repair_timing -setup -setup_margin $route_repair_setup_margin -sequence vt_swap,sizeup -skip_pin_swap \
  -skip_gate_cloning -skip_buffer_removal -verbose
unset_dont_touch $held_registers

repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) -verbose
# Hold buffers take over loads and wire of their own; in the trial on T13, 3 of 49 slew
# violations were left after one pass, so slew is repaired again after them.
repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -verbose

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
dict for {name entry} $final {
  if {[dict exists $start $name] && [lrange [dict get $start $name] 0 2] eq [lrange $entry 0 2]} {
    continue
  }
  if {[dict exists $start $name]} {
    incr changed
  } else {
    incr added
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
utl::info FLW 972 "Routed repair: $added cells added, $changed resized or moved, $removed removed;\
  [dict size $nets] nets routed again"
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The router can stop on a pin without an access point (DRT-1231) on a net that was not
# touched: that net loses its wires too, and the router runs again, at most three times.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt \
      -droute_end_iter $::env(ROUTE_REPAIR_ITERATIONS) -verbose 1} message]} {
    break
  }
  set stuck {}
  foreach {match name} [regexp -all -inline {[Nn]et ([^ ,;:]+)} $message] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend stuck $name
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$attempt == 3 || ![llength $stuck]} {
    utl::error FLW 973 "Detailed route after the routed repair failed: $message"
  }
  utl::warn FLW 974 "Detailed route stopped ($message); wires removed from [join $stuck {, }]"
}

route_repair_extract
route_repair_summary after
