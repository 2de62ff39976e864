# Scan flop swap, after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# DFFHQNxN becomes SDFHxN of the same threshold voltage. Both have D, CLK and QN, and
# SDFH adds SE and SI. The scan flop takes the old instance's name and nets, so
# register names survive for equivalence.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> strength vt]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${strength}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan twin for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Flops and latches without a scan twin would leave holes in the chains
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
    utl::error FLW 902 "[$inst getName] ($name) has no scan twin"
  }
}

utl::info FLW 903 "Swapped $swapped flops to SDFH"
