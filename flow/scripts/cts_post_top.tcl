# After the top's tree: the steps shared with the partition, then runs of rebuffer cells
# removed. In T6 the setup repair after the tree strung 41 BUFx2 rebuffer cells in series
# on one scan-in branch (u_pilot_unit/square_y_in_phase[9] to [11]), which broke the scan
# trace's limit of 16 buffers. Removed on T6's database, that path's setup slack went from
# 39.2 to 773.7 ps and its hold slack from 665.4 to 46.0 ps, with the worst setup slack
# unchanged (-115.9 ps) and 1.8 ps less negative slack in all. The partition's P6 has no
# run longer than two.

source flow/scripts/cts_post.tcl

proc is_rebuffer {inst} {
  expr {$inst ne "NULL" && [string match *rebuffer* [$inst getName]]
    && [string match BUF* [[$inst getMaster] getName]]}
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A run starts at a rebuffer cell whose driver is not one, and goes on while each
# cell drives exactly one load and that load is a rebuffer cell
set ::rebuffer_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_rebuffer $inst] || [is_rebuffer [net_driver [[$inst findITerm A] getNet]]]} {
    continue
  }
  set run [list $inst]
  set current $inst
  while {1} {
    set next ""
    set loads 0
    foreach iterm [[[$current findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[is_rebuffer [$iterm getInst]]} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq "" || $loads != 1} {
      break
    }
    lappend run $next
    set current $next
  }
  if {[llength $run] >= 8} {
    foreach cell $run {
      lappend ::rebuffer_names [$cell getName]
    }
    utl::info FLW 942 "Run of [llength $run] rebuffer cells from [$inst getName] removed"
  }
}
# remove_buffers with no name removes every buffer, the clock tree's too
if {[llength $::rebuffer_names]} {
  remove_buffers {*}$::rebuffer_names
  estimate_parasitics -placement
  report_tns
  report_wns
}
