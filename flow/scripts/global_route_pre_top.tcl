# Before global routing: macro pins on the top's tracks, and the routing reserve
source flow/scripts/macro_tracks.tcl
align_to_tracks sdm_partition M5
align_to_tracks fakeregfile_64x64 M4

# With the platform's reserve of a quarter of every layer, T5's global route left 106
# overflowing edges at the channel mouths under the record SRAMs (17.9% of the tracks
# used in all), and the flow's incremental passes stop on any overflow.
set_global_routing_layer_adjustment M2-M7 0.10
