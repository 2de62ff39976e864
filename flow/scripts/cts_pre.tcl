# Before the tree: SRAM clock pins leave the tree builder

# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the flops. Their clock pins are hung on the register tree afterwards.
# The partitions stay on the macro tree, which allows for their insertion delay.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeregfile* [$master getName]]} {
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
utl::info FLW 931 "Held [llength $::sram_clock_pins] SRAM clock pins out of the tree"
