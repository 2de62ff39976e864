# Damaged ECO for the cap's bad case: every 20th standard cell of the frozen level swaps
# to another Vt, 5% of the cells with no other change. Clock cells are left alone, so that
# only the cap can fail.
# Environment: DAMAGE_IN, DAMAGE_OUT

read_db $::env(DAMAGE_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set standard 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  incr standard
  if {$standard % 20 != 0} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} {
    incr standard -1
    continue
  }
  foreach vt {R L SL} {
    set other [$db findMaster [regsub {_[A-Z]+$} $name _$vt]]
    if {$other ne "NULL" && $other ne $master} {
      $inst swapMaster $other
      incr swapped
      break
    }
  }
}
puts "damage: $swapped of $standard standard cells swapped to another Vt"
file mkdir [file dirname $::env(DAMAGE_OUT)]
write_db $::env(DAMAGE_OUT)
