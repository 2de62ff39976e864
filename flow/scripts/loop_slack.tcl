# Setup slack at SS of each estimator loop stage held by this level's database
# Environment: LOOP_ODB, LOOP_SDC, LIB_FILES, LOOP_CLOCK_TREE once the tree is built, and
# LOOP_DAMAGE for a test case.

foreach variable {LOOP_ODB LOOP_SDC LIB_FILES} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "LOOP SLACK FAILED: $variable is not set"
    exit 1
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LOOP_ODB)
set design [[ord::get_db_block] getName]
if {[info exists ::env(LOOP_DAMAGE)]} {
  set partition_block [expr {$design eq "sdm_partition" ? [ord::get_db_block] : ""}]
  set top_block [expr {$design eq "kearney_sdm" ? [ord::get_db_block] : ""}]
  source $::env(LOOP_DAMAGE)
}
if {[info exists ::env(LOOP_CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(LOOP_SDC)
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source flow/scripts/wire_rc.tcl
estimate_parasitics -placement

# Registers that end each loop edge, by name without bit index and mapper suffix. The
# partition holds edges 0 to 5 and the threshold registers of edge 12. The top holds edges
# 6 to 11 and ends edge 12 at the partitions' thr_* pins, where the partition's timing view
# gives the setup inside. Only what the loop carries is listed: the phase sum and the demap
# terms branch off the loop and may take longer.
set estimator {^g_polarization\[\d+\]\.u_estimator/}
set lane {^g_front\[\d+\]\.u_lane/}
if {$design eq "sdm_partition"} {
  set stages [list \
    0 {^input_(data|pilot|valid)$} \
    1 "${lane}(value|level|product)_\[iq\]_1$" \
    2 "${lane}(error_\[iq\]_2|cross_2|phase_select_2)$" \
    3 "${lane}(energy_3|cross_square_3|phase_select_3)$" \
    4 "${lane}(pass|energy|phase)$" \
    5 {^u_interval_sum/stat_(valid|count|energy|phase)$} \
    12 {^g_threshold\[\d+\]\.threshold_value$}]
  puts "edges 6 to 11 are at the top"
} elseif {$design eq "kearney_sdm"} {
  set stages [list \
    6 "${estimator}window_(count|energy)$" \
    7 "${estimator}(u_reciprocal/(seed|base|mantissa_complement|zero_seed)|count_shift|energy_(mantissa|exponent|zero)|gate_(constant|exponent|constant_zero|floor)|force_open)$" \
    8 "${estimator}(u_reciprocal/(quotient_(sum|carry|generate|propagate)|step_seed|step_base|zero_step)|gate_(sum|carry|zero)|shift_base)$" \
    9 "${estimator}(u_reciprocal/step_(sum|carry|zero)|gate_mantissa|threshold_shift)$" \
    10 "${estimator}(threshold_(rows|round|limit)|floor_limit)$" \
    11 "${estimator}(thr_(valid|parity)|threshold_(product|below))$" \
    12 {^u_partition_\d+/thr_(valid|parity|energy)$}]
  puts "edges 0 to 5 and the threshold registers of edge 12 are in the partition"
} else {
  puts "LOOP SLACK FAILED: $design is neither sdm_partition nor kearney_sdm"
  exit 1
}

# Endpoints: register D pins, and the partitions' input pins at the top
set endpoints {}
foreach pin [all_registers -edge_triggered -data_pins] {
  set name [string map {\\ ""} [get_full_name $pin]]
  if {[regexp {^(.*)/D$} $name -> register]} {
    regsub {(\[\d+\])*(\$_[A-Z0-9_]+_)?$} $register {} register
    lappend endpoints $register $pin
  }
}
foreach cell [get_cells -quiet -filter "ref_name == sdm_partition" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set name [string map {\\ ""} [get_full_name $pin]]
    regsub {(\[\d+\])*$} $name {} name
    lappend endpoints $name $pin
  }
}

set failures 0
set worst ""
foreach {stage pattern} $stages {
  set pins {}
  foreach {name pin} $endpoints {
    if {[regexp $pattern $name]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    puts "LOOP_STAGE $stage - no register matches $pattern"
    incr failures
    continue
  }
  set slack ""
  foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set path_slack [get_property $path slack]
    if {$slack eq "" || $path_slack < $slack} {
      set slack $path_slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$slack eq ""} {
    puts "LOOP_STAGE $stage - no constrained path to its [llength $pins] endpoints"
    incr failures
    continue
  }
  puts [format "LOOP_STAGE %d %.1f %s" $stage $slack $endpoint]
  puts "  [llength $pins] endpoints"
  if {$worst eq "" || $slack < [lindex $worst 1]} {
    set worst [list $stage $slack]
  }
}

if {$failures} {
  puts "LOOP SLACK FAILED: $failures stages not measured"
  exit 1
}
puts [format "LOOP SLACK: worst %.1f ps at edge %d" [lindex $worst 1] [lindex $worst 0]]
