# sdm_partition outline
# Sized from routed area at 53%. Synthesis gives 6,451 um2 of cells with 4,379 flops.
# Scan adds 0.073 um2 a flop (SDFHx1 against DFFHQNx1), 6,771 um2 in all, and routing
# adds 8 to 24% on this kit, taken as 16%: 7,854 um2. With about 70 um2 of taps and the
# two SRAMs (2 x 280.9 um2) the core needs 16,011 um2 at 53%. The plan's 2.38:1 upright
# shape keeps the lanes in columns from the symbol pins to the LLR pins: 1,519 sites by
# 722 rows, 82.03 um by 194.94 um. The margin keeps the M5 straps clear of the signal
# pins on the north and south edges.
export CORE_AREA = 1.08 1.08 83.106 196.02
export DIE_AREA = 0 0 84.186 197.1
