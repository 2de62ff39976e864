# ECO on the routed partition: split long clock leaves
# Environment: ECO_IN (the routed database before the final report, 6_1_fill.odb),
# ECO_SDC, ECO_OUT, LIB_FILES (slow corner), ECO_SPAN_UM, FLOW_HOME, NUM_CORES.
#
# Leaves whose registers span more than ECO_SPAN_UM are split as in clock_leaf_split.tcl.
# The tree hook now splits them before repair and routing, so this stage serves a routed
# database made before that.
# Only the new buffers are placed; every other cell stays where it is, and the touched
# nets lose their wires. In its first run (on P6) the detailed router then routed every
# net again, with 124 faults after its first pass, because the incremental global route
# gave each net a guide; that run was stopped. The stage is not yet in use.

foreach variable {ECO_IN ECO_SDC ECO_OUT LIB_FILES ECO_SPAN_UM FLOW_HOME} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "ECO ERROR $variable is not set"
    exit 2
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_IN)
read_sdc $::env(ECO_SDC)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source flow/scripts/wire_rc.tcl
set_routing_layers -clock M2-M6 -signal M2-M6
set_global_routing_layer_adjustment M2-M6 0.25

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
source flow/scripts/clock_leaf_split.tcl

remove_fillers
global_route -start_incremental

lassign [split_long_leaves $block $::env(ECO_SPAN_UM) $buffer_master eco_clock_leaf] new_cells touched
puts "ECO long clock leaves split: [llength $new_cells] buffers"
if {[llength $new_cells] == 0} {
  puts "ECO ERROR no leaf spans more than $::env(ECO_SPAN_UM) um: nothing to do"
  exit 1
}

# Legal places for the new buffers only
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# The touched nets are routed again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -verbose 1 \
  -output_drc $::env(ECO_OUT).drc.rpt
# The platform's fill cells, in the three thresholds that the flow uses
set fill_cells {}
foreach vt {L R SL} {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${base}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
write_db $::env(ECO_OUT)
puts "ECO done: [llength $new_cells] buffers"
