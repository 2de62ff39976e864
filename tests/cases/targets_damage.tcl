# Bad input for the target and loop checks: every target item of each loaded level fails,
# and a loop stage of each level loses its registers to a rename
# Sourced by check_targets.tcl and loop_slack.tcl with partition_block and top_block set,
# or empty.

# Every other standard cell of a block to its SLVT twin, so the share passes 32%
proc damage_slvt {block} {
  set db [$block getDataBase]
  set swapped 0
  set index 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"
        || ![regexp {^(.*_ASAP7_75t_)(?:R|L)$} [$master getName] -> stem]} {
      continue
    }
    set twin [$db findMaster ${stem}SL]
    if {[incr index] % 2 == 0 && $twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  puts "damage: $swapped cells of [$block getName] swapped to SLVT"
}

# Registers whose names match a pattern renamed, as a netlist edit might
proc damage_names {block pattern} {
  set renamed 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      $inst rename "damage_register_$renamed"
      incr renamed
    }
  }
  puts "damage: $renamed instances of [$block getName] matching $pattern renamed"
}

if {$partition_block ne ""} {
  # Core cut to half its height, so utilization doubles
  set core [$partition_block getCoreArea]
  $partition_block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] \
    [expr {[$core yMin] + [$core dy] / 2}]]
  puts "damage: partition core cut to half its height"

  damage_slvt $partition_block
  damage_names $partition_block {^g_threshold\[\d+\]\.threshold_value}
}

if {$top_block ne ""} {
  set micron [$top_block getDbUnitsPerMicron]
  set die [$top_block getDieArea]
  set tech [[$top_block getDataBase] getTech]
  set m7 [$tech findLayer M7]

  # Easternmost partition 10 um further east
  set east ""
  foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] eq "sdm_partition"
        && ($east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin])} {
      set east $inst
    }
  }
  if {$east ne ""} {
    set status [$east getPlacementStatus]
    lassign [$east getLocation] x y
    $east setPlacementStatus PLACED
    $east setLocation [expr {$x + 10 * $micron}] $y
    $east setPlacementStatus $status
    puts "damage: [$east getName] moved 10 um east"
  }

  damage_names $top_block {^g_polarization\[\d+\]\.u_estimator/thr_}

  # Die made square
  $top_block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] \
    [expr {[$die yMin] + [$die dx]}]]
  puts "damage: die made square"

  # Enough SLVT gates at the top alone to pass the ceiling of logic cells and the SLVT cap
  set gate [[$top_block getDataBase] findMaster NAND2x1_ASAP7_75t_SL]
  for {set index 0} {$index < 268401} {incr index} {
    odb::dbInst_create $top_block $gate "damage_gate_$index"
  }
  puts "damage: 268401 SLVT gates added at the top"

  # A signal wire, a strap and a via in the first corridor, then every third corridor removed
  set corridors {}
  foreach obstruction [$top_block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend corridors $obstruction
    }
  }
  set corridors [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $corridors]
  if {[llength $corridors]} {
    set box [[lindex $corridors 0] getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set net [odb::dbNet_create $top_block damage_signal]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $m7 ROUTED
    $encoder addPoint $middle [expr {[$die yMin] + 10 * $micron}]
    $encoder addPoint $middle [expr {[$die yMin] + 30 * $micron}]
    $encoder end
    set strap [odb::dbNet_create $top_block damage_supply]
    $strap setSpecial
    $strap setSigType POWER
    set swire [odb::dbSWire_create $strap ROUTED]
    set half [expr {round(0.272 * $micron)}]
    odb::dbSBox_create $swire $m7 [expr {$middle - $half}] [$die yMin] [expr {$middle + $half}] [$die yMax] STRIPE
    odb::dbSBox_create $swire [$tech findVia VIA78] $middle [expr {[$die yMin] + 50 * $micron}] STRIPE
    puts "damage: M7 wire, strap and via at x [expr {$middle / double($micron)}] um"
  }
  set removed 0
  set index 0
  foreach obstruction $corridors {
    if {[incr index] % 3 == 0} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "damage: $removed of [llength $corridors] corridors removed"
}
