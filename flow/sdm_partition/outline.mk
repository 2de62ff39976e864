# sdm_partition outline
# Sized from routed area at 53%. Synthesis gives 6,032 um2 of cells with 4,335 flops.
# Scan adds 0.073 um2 a flop (SDFHx1 against DFFHQNx1), 6,348 um2 in all, and routing
# adds 8 to 24% on this kit, taken as 16%: 7,364 um2. With about 70 um2 of taps and the
# two SRAMs (2 x 280.9 um2) the core needs 15,085 um2 at 53%. The plan's 2.38:1 upright
# shape keeps the lanes in columns from the symbol pins to the LLR pins: 1,474 sites by
# 702 rows, 79.60 um by 189.54 um. The margin keeps the M5 straps clear of the signal
# pins on the north and south edges.
export CORE_AREA = 1.08 1.08 80.676 190.62
export DIE_AREA = 0 0 81.756 191.7
