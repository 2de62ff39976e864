# sdm_partition outline
# Sized from the routed partition: run P8 holds 7,489 um2 of cells, taps and the two
# SRAMs, so 53% utilization needs 14,130 um2 of core. The width stays at 1,474 sites
# (79.60 um), which keeps the lanes' columns and the top's channels where they were,
# and the height drops to 657 rows (177.39 um). The 1.08 um margin keeps the M5 straps
# clear of the signal pins on the north and south edges. Die: 81.756 um by 179.55 um,
# 14,679 um2.
export CORE_AREA = 1.08 1.08 80.676 178.47
export DIE_AREA = 0 0 81.756 179.55
