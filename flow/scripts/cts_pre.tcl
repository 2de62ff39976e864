# Before the tree: SRAM clock pins leave the tree builder

# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the flops. Their clock pins are hung on the register tree afterwards.
# At the top the partitions' clock pins leave too: the macro tree reached them over
# 330 um of wire at 690 ps and held the register tree back to match, 985 ps in all.
# They are hung afterwards on the tree net whose arrival makes up for their own
# insertion delay.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set lib_pin [lindex [get_lib_pins -quiet "*/[$master getName]/[[$iterm getMTerm] getName]"] 0]
    if {$net eq "NULL" || $lib_pin eq "" || ![get_property $lib_pin is_clock]} {
      continue
    }
    lappend ::sram_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 931 "Held [llength $::sram_clock_pins] macro clock pins out of the tree"

# At the top, core_clk's sinks stand in three regions around the partitions' row: the
# band above it, the south strip below it and the west column beside it. Left as one net,
# the tree builder split off the registers onto a net of their own and built the net of
# the clock gates and that split across the die: in run T4's tree the gates of
# polarization 0 in the band were reached through a branch in the south strip and the
# west column, at 490 to 522 ps against 292 to 329 ps for polarization 1 (SS). Each
# region gets a root buffer of its own, so that each tree stays in its region, and the
# tree builder balances the three against each other.
if {[info exists ::env(CTS_REGION_ROOTS)]} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set low ""
  set high ""
  set west ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sdm_partition"} {
      continue
    }
    set box [$inst getBBox]
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
  }
  if {$low eq ""} {
    utl::error FLW 937 "CTS_REGION_ROOTS is set but no sdm_partition is placed"
  }
  set port [$block findBTerm $::env(CTS_REGION_ROOTS)]
  set root_net [$port getNet]
  set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set regions {}
  set centres {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$y >= $high} {
      set region band
    } elseif {$y <= $low} {
      set region strip
    } elseif {$x < $west} {
      set region column
    } else {
      set region [expr {$y - $low > $high - $y ? "band" : "strip"}]
    }
    dict lappend regions $region $iterm
    dict lappend centres $region [list $x $y]
  }
  dict for {region iterms} $regions {
    set buffer [odb::dbInst_create $block $buffer_master ${region}_clock_root]
    set net [odb::dbNet_create $block ${region}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    # At the centre of its sinks: the tree builder then takes the three roots as the
    # sinks of core_clk's own tree. Placed together at the pin, they made that tree
    # degenerate, and it left two of them unconnected.
    set sum_x 0
    set sum_y 0
    foreach point [dict get $centres $region] {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    $buffer setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 938 "Clock root $region: [llength $iterms] sinks"
  }
}
