# Band fence for the top's core logic
# Left free, the placer pulled the input registers and half the pilot unit into the south
# strip beside their pins, which spread the core_clk sinks over the whole die and gave a
# tree of 600 ps skew. Every top cell but the AXI4-Lite registers and their synchronizer,
# which stay in the west column, must lie in the band above the partitions.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip [expr {int($::env(TOP_STRIP_HEIGHT) * $micron)}]
set partition_height [[[ord::get_db] findMaster sdm_partition] getHeight]
set band_bottom [expr {[$core yMin] + ($strip / $row_height) * $row_height + $partition_height \
  + 2 * $row_height}]

set region [odb::dbRegion_create $block band]
odb::dbBox_create $region [$core xMin] $band_bottom [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region band]
set fenced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^u_axi_(regs|sync)/} [$inst getName]]} {
    continue
  }
  $group addInst $inst
  incr fenced
}
utl::info FLW 954 "$fenced cells fenced into the band above y = [expr {$band_bottom / double($micron)}] um"
