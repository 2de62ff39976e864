# M8 and M9 resistance for the final report's drop analysis
# The platform gives them none, which stops the analysis (PSM-0021). The values are
# those of the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# Supply pins on no net
# global_connect skips do-not-touch cells (ODB-0383), and the clock balance before global
# routing marks the BUFx2 it adds do-not-touch before its global_connect: in T17 their
# supply pins were on no net, which sign-off's grid check names and its drop analysis
# cannot count. Every cell left so is joined here, its do-not-touch mark lifted for the
# call and put back.
set block [ord::get_db_block]
set unjoined {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unjoined $inst
      break
    }
  }
}
set held {}
foreach inst $unjoined {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
if {[llength $unjoined]} {
  global_connect
}
foreach inst $held {
  $inst setDoNotTouch 1
}
set left 0
foreach inst $unjoined {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr left
    }
  }
}
utl::info FLW 990 "Supply pins: [llength $unjoined] cells had pins on no net; $left pins left so after global_connect"
if {$left > 0} {
  utl::error FLW 991 "$left supply pins are on no net after global_connect"
}
