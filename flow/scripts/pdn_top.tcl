# kearney_sdm power grid: M1 and M2 rails, M5 and M6 straps in the band, column and
# strip, M7 straps between the reserved corridors, and an M8 and M9 mesh

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 pairs sit in the middle of each 7.2 um gap between corridors, which start
# 1.8 um in from the west edge of the die (see the corridor script)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($micron)}]
set die_x [expr {[[$block getDieArea] xMin] / double($micron)}]
set pair_center [expr {$die_x + 1.8 + 3.6 + 3.6}]
set m7_offset [expr {$pair_center - $core_x - 0.544 - 0.5}]
while {$m7_offset < 0} {
  set m7_offset [expr {$m7_offset + 10.8}]
}

# Top logic and the mesh; the chip's bumps land on the M9 straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.0 -pitch 10.8 -offset $m7_offset
# S11 read 5 to 9 mV of drop over the whole band at the slow corner, before any SRAM's
# share, so the mesh has twice the straps that T7 had.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's own V6 arrays break the deck's cut spacing, so the cuts are spread out
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# pdngen's own V8 arrays break the GDS check, so the cuts are spread out
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 supply pins meet the top's M7 straps
# The halo is half the rows' (1.08 um): with equal halos, run S9 found the first row
# above the partitions' row with no via on its VSS rail, whose M5 straps stopped just
# short of it, and that rail fed from the west column alone dropped 9.95%.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells sdm_partition \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Record SRAMs: supply bars on M4 under the M5 straps
# The top grid's M5 straps, 5.4 um apart, crossed each SRAM's bars a few times only, and
# run S9 read 4.06% of drop on VDD at the record SRAM of polarization 1. Their own M5
# straps, 1.08 um apart as in the partition, take the bars up to the M6 straps. S11 still
# read 5 to 7 mV more at each SRAM than around it (2.28% in all), with its current
# carried to the M7 straps on five narrow M6 straps, so the SRAM grid doubles those.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.4
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
