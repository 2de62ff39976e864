# sdm_partition power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The M6 straps are the partition's supply pins, which the top's M7 straps land on.
define_pdn_grid -name partition -voltage_domains CORE -pins M6
add_pdn_stripe -grid partition -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps 2.7 um apart: with 5.4 um, run S8 read 1.065% of static drop against 0.75%
# at a clock buffer 6.5 um west of the upper SRAM, whose rails reached a strap on one
# side only, and the M1 and M2 rails carry most of the drop at that spacing.
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
add_pdn_connect -grid partition -layers {M5 M6}

# Delay-buffer SRAMs
# Their supply bars are on M4. The core grid's M5 straps, 5.4 um apart, cross an 8.36 um
# wide SRAM only once or twice, and run S6 read 1.01% of drop at the upper one against
# 0.75%. The SRAMs' own M5 straps, 1.08 um apart, take the bars up to the M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.4
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
