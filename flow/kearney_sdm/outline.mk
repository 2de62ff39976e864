# kearney_sdm outline
# Four partitions of 81.756 um by 179.55 um stand in one row with 4 um channels,
# 339.02 um in all, beside a 14 um west column. Routed, run T7 held 7,297 um2 of top
# cells in the band, 916 um2 in the column and 239 um2 in the strip. The strip keeps 22
# rows (5.94 um) for the symbol fan-out and pilot taps, and the band gets the rest of a
# die of 86,000 um2 at most: 888 rows in all, a 54.27 um band at 39% of its area. The
# die comes to 355.212 um by 241.92 um, 1.47:1.
export CORE_AREA = 1.08 1.08 354.132 240.84
export DIE_AREA = 0 0 355.212 241.92
export TOP_COLUMN_WIDTH = 14
export TOP_STRIP_HEIGHT = 5.94
export PARTITION_CHANNEL = 4
