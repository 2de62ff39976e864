# Before global routing: macro pins on the top's tracks, constant partition pins, and the
# routing reserve
source flow/scripts/macro_tracks.tcl
align_to_tracks sdm_partition M5
align_to_tracks fakeregfile_64x64 M4

# Constant partition pins
# Each gets a tie cell of its own just outside the partition's edge. In T7 two partitions'
# rec_data[62] shared one tie cell of the broadcast unit, and the global router joined
# the two pins along the partitions' edge, inside their blockage, where no track is free:
# those were its only overflowing edges, and the flow's repairs after global routing stop
# on any.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ties {}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}
set split 0
foreach tie $ties {
  set output {}
  foreach iterm [$tie getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set partition [$iterm getInst]
    if {![[$partition getMaster] isBlock]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set edge_box [$partition getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMax] >= [$edge_box yMax]} {
      set y [expr {[$edge_box yMax] + $row_height}]
    } else {
      set y [expr {[$edge_box yMin] - 2 * $row_height}]
    }
    # A bracket in a flat name does not survive the parasitics: in T12 sign-off found no
    # parasitics for these nets and its drop analysis stopped on them
    set name [string map {[ _ ] {}} "[$partition getName]_[[$iterm getMTerm] getName]_tie"]
    set own [odb::dbInst_create $block [$tie getMaster] $name]
    set own_net [odb::dbNet_create $block "${name}_net"]
    $own_net setSigType SIGNAL
    $iterm disconnect
    $iterm connect $own_net
    [$own findITerm [[$output getMTerm] getName]] connect $own_net
    $own setLocation $x $y
    $own setPlacementStatus PLACED
    incr split
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
utl::info FLW 961 "Constant partition pins: $split given their own tie cell"
if {$split > 0} {
  global_connect
  detailed_placement
  check_placement
}

# With the platform's reserve of a quarter of every layer, T5's global route left 106
# overflowing edges at the channel mouths under the record SRAMs (17.9% of the tracks
# used in all).
set_global_routing_layer_adjustment M2-M7 0.10

# The clock network as the tree step built and balanced it
# In T14 the repairs after global routing swapped 1,949 cells to a faster threshold, among
# them the trunk toward the column and the pilot unit's clock buffers (LVT to SLVT), after
# the tree step had balanced the pilot unit's gated branch with them: routed, its registers
# came 76 ps before the port registers' mean at SS (S18). Every cell that drives a clock
# net is held out of those repairs.
set held_clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr held_clock_cells
    }
  }
}
utl::info FLW 963 "Clock network: $held_clock_cells cells held out of the repairs after global routing"

# Port registers' clock arrivals to their clock's mean, on the wires of a first global
# route (clock_balance.tcl): the tree step balanced on placement estimates, and routed, S18
# read the column's input registers 64.0 ps late at FF and a pilot-unit register 76.2 ps
# early at SS. The repairs after the flow's own global route then time the balanced tree.
# The routed repair after detailed routing finishes with threshold steps only.
if {$::env(CLOCK_BALANCE_STEPS) > 0} {
  source flow/scripts/clock_balance.tcl
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -congestion_iterations 10 -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
  clock_balance_ports $::env(CLOCK_BALANCE_TARGET) $::env(CLOCK_BALANCE_STEPS) 1 \
    clock_balance_global_route_update
  global_route -end_incremental
  # The estimates go back to placement, so that the flow's global route starts from a clean
  # state: left on the incremental global route, its repair_design stopped (EST-0104,
  # inconsistent parasitics state) on T14's tree.
  estimate_parasitics -placement
  if {$::clock_balance_added > 0} {
    # The added buffers' supply pins: in T16 sign-off's grid check found them on no net
    global_connect
    detailed_placement
    check_placement
  }
}
