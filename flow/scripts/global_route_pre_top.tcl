# Before global routing: partition pins on the top's M5 tracks
source flow/scripts/partition_tracks.tcl
align_partitions_to_tracks
