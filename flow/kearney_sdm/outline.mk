# kearney_sdm outline
# Synthesis gives 7,340 um2 of top logic with 4,566 flops. Scan adds 0.073 um2 a flop
# and routing about 16%, so with the two record SRAMs (2 x 234 um2) and taps the top
# needs 9,470 um2 routed, 17,860 um2 at 53%. The four partitions (84.19 um by 197.1 um)
# stand in one row with 4 um channels, 348.74 um in all. Nearly all top logic belongs
# in the band: with a 32 um band the first placement pushed estimator X down the west
# column. A 40 um band, a 14 um west column and a 12 um south strip give the top
# 21,600 um2, and the die comes to 364.9 um by 251.4 um, 1.45:1.
export CORE_AREA = 1.08 1.08 363.852 250.29
export DIE_AREA = 0 0 364.932 251.37
export TOP_COLUMN_WIDTH = 14
export TOP_STRIP_HEIGHT = 12
export PARTITION_CHANNEL = 4
