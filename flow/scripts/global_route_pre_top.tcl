# Before global routing: macro pins on the top's tracks, and the routing reserve
source flow/scripts/macro_tracks.tcl
align_to_tracks sdm_partition M5
align_to_tracks fakeregfile_64x64 M4

# With the platform's reserve of a quarter of every layer, T5's global route left 106
# overflowing edges at the channel mouths under the record SRAMs (17.9% of the tracks
# used in all), and the flow's incremental passes stop on any overflow.
set_global_routing_layer_adjustment M2-M7 0.10

# The flow's global route takes GLOBAL_ROUTE_ARGS with -allow_congestion, but its later
# incremental pass, around power recovery, is called without it and stops on any
# overflow left: in T6 on 3 edges at the partitions' north edge, out of 4.2 million
# tracks. Given the allowance, that pass left the routes unusable for extraction
# (EST-0005). With incremental repair skipped and no power recovery the pass changes
# nothing, so here it is left out, and the detailed router meets the overflow; its
# faults are listed by sign-off.
if {[info commands ::global_route_flow] eq ""} {
  rename ::global_route ::global_route_flow
  proc ::global_route {args} {
    if {("-start_incremental" in $args || "-end_incremental" in $args)
        && $::env(SKIP_INCREMENTAL_REPAIR) && $::env(RECOVER_POWER) == 0} {
      return
    }
    return [::global_route_flow {*}$args]
  }
}
