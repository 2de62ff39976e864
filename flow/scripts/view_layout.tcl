# Netlist, abstract LEF and parasitics of a level's final database
# Environment: VIEW_ODB, VIEW_DIR, LIB_FILES (slow corner), FLOW_HOME

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set name [$block getName]
set dir $::env(VIEW_DIR)
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Netlist without the cells that carry no signal (taps, fill, decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $dir/$name.v

# Abstract
write_abstract_lef -bloat_occupied_layers $dir/$name.lef
source flow/scripts/lef_blockage.tcl
widen_blockages $dir/$name.lef

# The bloated abstract covers all of M7. The chip's buses cross the top in the M7
# corridors, so the obstruction is cut back to the strips between them.
set corridors {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend corridors [list [expr {[$box xMin] / $micron}] [expr {[$box xMax] / $micron}]]
  }
}
if {[llength $corridors]} {
  set file [open $dir/$name.lef]
  set lef [read $file]
  close $file
  set pattern {\n    LAYER M7 ;\n\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n(?!\s+RECT)}
  set obs [string first "\n  OBS\n" $lef]
  if {$obs < 0 || ![regexp -indices -start $obs $pattern $lef match]} {
    error "no single M7 obstruction in the abstract of $name"
  }
  regexp -start $obs $pattern $lef -> x0 y0 x1 y1
  set rects {}
  set west $x0
  foreach corridor [lsort -real -index 0 $corridors] {
    lassign $corridor left right
    if {$left > $west} {
      lappend rects [format {     RECT  %.3f %s %.3f %s ;} $west $y0 $left $y1]
    }
    set west $right
  }
  if {$west < $x1} {
    lappend rects [format {     RECT  %.3f %s %.3f %s ;} $west $y0 $x1 $y1]
  }
  set lef [string replace $lef {*}$match "\n    LAYER M7 ;\n[join $rects \n]\n"]
  set file [open $dir/$name.lef w]
  puts -nonewline $file $lef
  close $file
  utl::info FLW 971 "Abstract of $name: M7 open in [llength $corridors] corridors"
}

# Parasitics
# The kit has one set of extraction rules, so every corner gets the same extraction, as in
# the flow's final report and in sign-off.
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source flow/scripts/wire_rc.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $dir/${name}_$corner.spef
}
