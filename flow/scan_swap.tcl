set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set enable_port [$block findBTerm scan_en]
if { $enable_port == "NULL" } {
  utl::error FLW 901 "scan_en port is missing"
}
set enable_net [$enable_port getNet]
if { $enable_net == "NULL" } {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set flops [list]
foreach inst [$block getInsts] {
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt] } {
    lappend flops [list $inst $drive $vt]
  }
}

# swapMaster refuses a master with more pins, so each flop is rebuilt under its
# own name as the SDFH of the same drive and Vt. SI stays open until stitching.
foreach flop $flops {
  lassign $flop inst drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "no scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
}

# flops left without a twin
set remaining 0
foreach inst [$block getInsts] {
  if { [string match DFF* [[$inst getMaster] getName]] } {
    incr remaining
  }
}
if { $remaining > 0 } {
  utl::error FLW 903 "$remaining flops have no scan twin"
}
utl::info FLW 900 "scan swap: [llength $flops] flops replaced by SDFH"
