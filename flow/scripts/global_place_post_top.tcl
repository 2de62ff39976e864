# After the top's global placement: band-stage registers moved to their loads, then the
# steps shared with the partition

# Band stage
# The band_* registers exist to carry the strip's inputs up to the band in a cycle of
# their own, but the placer may leave them beside their drivers at the south pins. In
# T10 band_pilot sat in the strip, 190 um from the framing it feeds, and the pilot
# unit's clock-gate enable behind it missed setup by 144.9 ps after the tree. Each one
# loses the buffers that timing-driven placement put on its output, and goes with its
# inverters to the centroid of the cells they feed; the repair after placement buffers
# the new wires.
set block [ord::get_db_block]
proc band_registers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match {band_*} [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return $found
}
proc output_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $inst} {
          lappend loads [$load getInst]
        }
      }
    }
  }
  return $loads
}

set buffers {}
foreach register [band_registers $block] {
  set pending [output_loads $register]
  while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[string match BUF* [[$cell getMaster] getName]] && [lsearch -exact $buffers [$cell getName]] < 0} {
      lappend buffers [$cell getName]
      lappend pending {*}[output_loads $cell]
    }
  }
}
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}

set moved 0
foreach register [band_registers $block] {
  set chain [list $register]
  set ends {}
  set pending [output_loads $register]
  while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[string match INV* [[$cell getMaster] getName]]} {
      lappend chain $cell
      lappend pending {*}[output_loads $cell]
    } else {
      lappend ends $cell
    }
  }
  if {![llength $ends]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach cell $ends {
    lassign [$cell getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  foreach cell $chain {
    $cell setLocation [expr {$sum_x / [llength $ends]}] [expr {$sum_y / [llength $ends]}]
  }
  incr moved
}
utl::info FLW 962 "Band-stage registers moved to their loads: $moved, [llength $buffers] placement buffers removed"

source flow/scripts/global_place_post.tcl
