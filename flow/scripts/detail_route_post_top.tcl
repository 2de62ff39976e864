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
# (router passes), ROUTE_REPAIR_PASSES; PARTITION_PIN_SLEW (ps), the edge to which the
# drivers of the partitions' data inputs are sized (route_repair_partition_inputs); CLOCK_BALANCE_TARGET (ps) and CLOCK_BALANCE_STEPS for the
# port registers' clock balance (clock_balance.tcl). The procedures are in route_repair.tcl.

foreach variable {CORNERS NUM_CORES RCX_RULES RESULTS_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
    ROUTE_REPAIR_HOLD_MARGIN ROUTE_REPAIR_SLEW_MARGIN ROUTE_REPAIR_CLOCK_SLEW ROUTE_REPAIR_ITERATIONS
    ROUTE_REPAIR_PASSES ROUTE_REPAIR_SETUP_MARGIN CLOCK_BALANCE_TARGET CLOCK_BALANCE_STEPS PARTITION_PIN_SLEW} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    utl::error FLW 970 "$variable is not set for the repair after detailed routing"
  }
}

source flow/scripts/route_repair.tcl
# The partitions' boundary, as global routing set it (5_1_grt.sdc carries it too)
source flow/scripts/boundary_top.tcl

# Passes until the extracted design meets setup, hold and slew, at most
# ROUTE_REPAIR_PASSES. On the base top T14 one pass took setup at SS from -4.6 to +1.3 ps
# by Vt swaps and fixed hold with 97 buffers, after which, routed again, the flow read
# -8.3 ps (on a scan-enable pin that sign-off holds still; sign-off read +1.6 ps) and one
# pin over the slew limit. A second pass run on its own on that database (T14b) ended with
# 290 router faults beside clock nets; the setting is 1 until that is understood.
for {set pass 1} {$pass <= $::env(ROUTE_REPAIR_PASSES)} {incr pass} {
  route_repair_pass $pass
  route_repair_extract
  route_repair_summary "pass $pass, after"
  if {![route_repair_needed]} {
    break
  }
}
