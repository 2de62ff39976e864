# Before global routing: macro pins on the top's tracks
source flow/scripts/macro_tracks.tcl
align_to_tracks sdm_partition M5
align_to_tracks fakeregfile_64x64 M4
