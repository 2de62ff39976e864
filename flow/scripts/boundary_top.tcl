# The top's constraints at the partitions' boundary, for the routed repair (sourced by
# detail_route_post_top.tcl). Environment: PARTITION_SETUP_MARGIN (ps).
#
# Read at global routing as well in T18, they took the repairs there from +9.4 ps (T17)
# to -15.9 ps, on g_polarization[1].u_estimator/window_phase[34] from
# u_partition_3/stat_phase[13], and routed the sizing ended at -17.0 ps. They are read
# from the routed repair on, whose global routing stage is T17's.
#
# 1. The transition limit of boundary.sdc, which sign-off and flat timing read too.
# 2. A setup margin of PARTITION_SETUP_MARGIN on the paths that a partition's timing view
#    captures, for the flow only. The view's setup arcs are single values, written at the
#    partition's own pin slews, so the delay that a slower edge adds inside the partition
#    is not in them: on T17, flat timing (S21) read u_axi_regs/cfg_grid[1] into
#    u_partition_3/grid_slice[5] at -3.8 ps at SS where the top on the views read +4.1,
#    7.9 ps apart. OpenSTA takes a clock pin's own uncertainty in place of the clock's, so
#    the pin's value is the clock's (3% of the period, as in func.sdc) plus the margin.
#    Sign-off keeps the specification's uncertainty; flat timing judges the result.
# 3. When PARTITION_PIN_SLEW is set, the routed repair sizes up the drivers of the partitions' data inputs until their edge
#    is within PARTITION_PIN_SLEW (route_repair_partition_inputs in route_repair.tcl), the
#    edge that the margin allows for.

foreach variable {PARTITION_SETUP_MARGIN} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    utl::error FLW 956 "$variable is not set for the partitions' boundary"
  }
}
read_sdc flow/kearney_sdm/boundary.sdc
set partition_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == sdm_partition"] \
  -filter "is_clock == 1"]
if {[llength $partition_clock_pins] != 4} {
  utl::error FLW 957 "[llength $partition_clock_pins] partition clock pins found, 4 expected"
}
set partition_setup_uncertainty [expr {0.03 * [get_property [get_clocks core_clk] period] \
  + $::env(PARTITION_SETUP_MARGIN)}]
set_clock_uncertainty -setup $partition_setup_uncertainty $partition_clock_pins
utl::info FLW 958 "Partitions' boundary: transition limit 320 ps, setup uncertainty\
  [format %.1f $partition_setup_uncertainty] ps at [llength $partition_clock_pins] partition clock pins"
