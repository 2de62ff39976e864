# Synthesis: the flow's own script ($SCRIPTS_DIR/synth.tcl), with the memory pass of its
# coarse step told not to widen memories (memory -nomap -nowiden).
#
# Yosys takes an unpacked array as a memory and maps it to registers. Widened first, the
# level metrics' clipped_5 array (five 10-bit words) became one register clipped_5[0]
# whose 42 remaining bits were numbered anew, so that sign-off's RTL check paired the
# wrong bits (S10b: 312 registers). Unwidened, each word keeps its name, as
# clipped_5[word][bit]. Reading the RTL with --no-implicit-memories gave flat names
# (clipped_5[0] to [45]) that the check could not pair either.
#
# The synth pass's coarse step is run here command by command, as the pass runs it for
# the arguments that the flow gives; any other argument that changes the step stops
# synthesis.
proc synth {args} {
  set index [lsearch -exact $args -run]
  if {$index < 0} {
    return [yosys synth {*}$args]
  }
  lassign [split [lindex $args [expr {$index + 1}]] :] from to
  set rest [lreplace $args $index [expr {$index + 1}]]
  if {$to ne "fine" || $from ni {"" begin coarse}} {
    return [yosys synth {*}$args]
  }
  foreach option {-lut -booth -noalumacc -noshare -nofsm -hieropt -arith_tree} {
    if {[lsearch -exact $rest $option] >= 0} {
      error "synth_keep_names.tcl: the coarse step with $option is not written here"
    }
  }
  if {$from in {"" begin}} {
    yosys synth {*}$rest -run :coarse
  }
  yosys proc
  yosys check
  if {[lsearch -exact $rest -flatten] >= 0} {
    yosys flatten
  }
  yosys opt_expr
  yosys opt_clean
  yosys check
  yosys opt -nodffe -nosdff
  yosys fsm
  yosys opt
  yosys wreduce
  yosys peepopt
  yosys opt_clean
  yosys alumacc
  yosys share
  yosys opt
  yosys memory -nomap -nowiden
  yosys opt_clean
}

source $::env(SCRIPTS_DIR)/synth.tcl
