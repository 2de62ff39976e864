# kearney_sdm outline
# Synthesis gives 7,310 um2 of top logic with 4,566 flops. Scan adds 0.073 um2 a flop
# and routing about 16%, so with the two record SRAMs (2 x 234 um2) and taps the top
# needs 9,430 um2 routed, 17,800 um2 at 53%. The four partitions (81.76 um by 191.7 um)
# stand in one row with 4 um channels, 339.02 um in all. Nearly all top logic belongs
# in the band: with a 32 um band a first placement pushed estimator X down the west
# column. A 40 um band, a 14 um west column and a 12 um south strip give the top
# 21,040 um2, and the die comes to 355.2 um by 246.0 um, 1.44:1.
export CORE_AREA = 1.08 1.08 354.132 244.89
export DIE_AREA = 0 0 355.212 245.97
export TOP_COLUMN_WIDTH = 14
export TOP_STRIP_HEIGHT = 12
export PARTITION_CHANNEL = 4
