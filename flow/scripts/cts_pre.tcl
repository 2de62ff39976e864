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
