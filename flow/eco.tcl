# Timing ECO on a routed level: repair with the extracted parasitics, then route
# only what changed. Reads ECO_SOURCE (a variant's results folder) and writes
# 6_1_fill.odb and .sdc of this variant, from which the flow's final report and
# GDS steps run as usual.
source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(ECO_SOURCE)
set ::env(RESULTS_DIR_ECO) $::env(RESULTS_DIR)
if {[env_var_exists_and_non_empty ECO_PDN_TCL]} {
  # the routed database with the power grid of eco_pdn.tcl
  load_design eco_pdn.odb eco_pdn.sdc
} else {
  set ::env(RESULTS_DIR) $source_dir
  load_design 6_final.odb 6_final.sdc
  set ::env(RESULTS_DIR) $::env(RESULTS_DIR_ECO)
}
set block [ord::get_db_block]
# names of the cells and nets that this round adds; a further round on an ECO's result needs
# another prefix, since dbInst_create gives NULL for a name that is taken
set ::eco_prefix [expr {[info exists ::env(ECO_NAME_PREFIX)] ? $::env(ECO_NAME_PREFIX) : "eco"}]

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
read_spef $source_dir/6_final.spef

# pins of every net before the repair, to find the nets whose wires must go. With
# ECO_PIN_GEOMETRY a net counts as changed only where its pins' shapes moved, so that a
# threshold-voltage swap keeps its wires: the tag's ECO of run 027 rerouted 1,688 nets, among
# them every net of 97 swapped cells.
set ::eco_pin_geometry [expr {[info exists ::env(ECO_PIN_GEOMETRY)] && $::env(ECO_PIN_GEOMETRY)}]
proc net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { $::eco_pin_geometry } {
        set box [$iterm getBBox]
        lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
      } else {
        lassign [$inst getLocation] x y
        lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[$inst getOrient],[[$inst getMaster] getName]"
      }
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins $block]
proc inst_shapes { block } {
  set shapes [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set shapes [$inst getName] "[$box xMin],[$box yMin],[$box xMax],[$box yMax],[$inst getOrient]"
  }
  return $shapes
}
set shapes_before [inst_shapes $block]

# the power grid's change, made by eco_pdn.tcl: its nets are routed again with the changed ones
set pdn_nets {}
if {[env_var_exists_and_non_empty ECO_PDN_TCL]} {
  set listing [open $::env(RESULTS_DIR)/eco_pdn_nets.txt]
  set pdn_nets [split [string trim [read $listing]] "\n"]
  close $listing
  puts "eco: [llength $pdn_nets] nets cross the power grid's new straps"
}

# an output port that shares its net with logic gets a buffer of its own
set db [ord::get_db]
# a BUFx2 beside the driver left 336 ps of slew on a long port wire once routed (limit 320)
set port_buffer [$db findMaster BUFx4f_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] < 2 } {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_buffer "${::eco_prefix}_port_buffer_$name"]

  # the port's own name moves to the new net, since a netlist cannot hold an inner net of that name
  if { [$net getName] eq [$bterm getName] } {
    $net rename "${::eco_prefix}_port_source_$name"
    set port_net [odb::dbNet_create $block [$bterm getName]]
  } else {
    set port_net [odb::dbNet_create $block "${::eco_prefix}_port_net_$name"]
  }
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  # beside its driver, so that the long wire to the port is driven by the buffer and repaired
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver ne "" } {
    lassign [$driver getLocation] x y
  } else {
    lassign [$bterm getFirstPinLocation] found x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: buffer for port [$bterm getName]"
}

# With ECO_INPUT_PORT_BUFFERS, an input port that meets logic directly gets a buffer of its own
# beside the port: the tag's scan_in[2] and scan_in[3] reached scan flops with none after its
# ECO (sign-off, run 036)
if {[info exists ::env(ECO_INPUT_PORT_BUFFERS)] && $::env(ECO_INPUT_PORT_BUFFERS)} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isSpecial] } {
      continue
    }
    set direct 0
    foreach iterm [$net getITerms] {
      if { ![string match "BUF*" [[[$iterm getInst] getMaster] getName]] } {
        set direct 1
      }
    }
    if { !$direct } {
      continue
    }
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $port_buffer "${::eco_prefix}_input_buffer_$name"]
    set inner [odb::dbNet_create $block "${::eco_prefix}_input_net_$name"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    lassign [$bterm getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "eco: buffer for input port [$bterm getName]"
  }
}

# a register clock pin whose slew is over the limit: sinks far from their leaf buffer get a
# buffer of their own beside them, taken from the same leaf net, and a near one gets the leaf
# driver upsized, which sharpens the edge. Upsizing alone left two pins 38 um from their leaf
# buffer at 101.65 ps at the typical corner (limit 60 ps, run 025).
set clock_slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW_PS)] ? $::env(ECO_CLOCK_SLEW_PS) : 55}]
set clock_split_um 20.0
set strong_leaf [$db findMaster BUFx16f_ASAP7_75t_L]
set split_master [$db findMaster BUFx12_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set upsized {}
set split_nets {}
set split_count 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $clock_slew_limit} {
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {[lsearch $split_nets [$net getName]] >= 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    # an SRAM stays on its leaf, where cts_post.tcl hung it
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $clock_split_um} {
      lappend far $iterm
    }
  }
  if {[llength $far] > 0} {
    set sx 0
    set sy 0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set buffer [odb::dbInst_create $block $split_master "${::eco_prefix}_clock_split_$split_count"]
    set split_net [odb::dbNet_create $block "${::eco_prefix}_clock_split_net_$split_count"]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $split_net
    }
    $buffer setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $buffer setPlacementStatus PLACED
    lappend split_nets [$net getName]
    incr split_count
    puts [format "eco: clock leaf %s split, %d sinks over %.0f um away get %s, for %s at %.1f ps" \
      [$net getName] [llength $far] $clock_split_um [$buffer getName] [get_full_name $pin] $slew]
  } elseif {[string match BUFx12_* [[$driver getMaster] getName]] && [lsearch $upsized [$driver getName]] < 0} {
    $driver swapMaster $strong_leaf
    lappend upsized [$driver getName]
    puts [format "eco: clock leaf %s upsized for %s at %.1f ps" [$driver getName] [get_full_name $pin] $slew]
  }
}

# A buffer on a failing path that drives many loads gets a twin: the loads are split in two by
# position, and each half is driven from beside it. The bank's return queue kept a select net of
# 85 loads behind one buffer, and setup repair left 11.7 ps there (run 025).
# times are in ps, the Liberty unit of the kit
set clone_fanout [expr {[info exists ::env(ECO_CLONE_FANOUT)] ? $::env(ECO_CLONE_FANOUT) : 40}]
# only buffers whose output slack is at most ECO_CLONE_SLACK ps get a twin
set clone_slack [expr {[info exists ::env(ECO_CLONE_SLACK)] ? $::env(ECO_CLONE_SLACK) : 5.0}]
# With ECO_CLONE_SNAPSHOT the slacks are read once, before the first twin; otherwise each buffer's
# slack is read as the step reaches it, after the twins before it. On the tag, reading as it went
# left out the buffer that carried the misses (g_unit[0].u_lookup/place9304, -8.9 ps before the
# step, above -5 ps after the twins before it), and the route then read -39.7 ps on it (run 029).
set clone_snapshot [expr {[info exists ::env(ECO_CLONE_SNAPSHOT)] && $::env(ECO_CLONE_SNAPSHOT)}]
# With ECO_CLONE_SLEW_PS a buffer whose loads see more than that many ps of slew gets a twin
# whatever its slack: on the tag, a scan-enable buffer (place10685, 80 loads) left 16 pins at up
# to 328.5 ps against the 320 ps limit at sign-off, where no repair looked at it (run 029). Its
# own output read 130 ps; the slew grew along the net's wires, so the loads' slew is the one read.
set clone_slew [expr {[info exists ::env(ECO_CLONE_SLEW_PS)] ? $::env(ECO_CLONE_SLEW_PS) : ""}]
proc eco_load_slew {inst} {
  set worst ""
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && ($worst eq "" || $slew > $worst)} {
      set worst $slew
    }
  }
  return $worst
}
set clone_slacks [dict create]
set clone_slews [dict create]
if {$clone_snapshot} {
  foreach inst [$block getInsts] {
    if {![string match {BUF*} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/Y"]
    if {$pin ne "" && $pin ne "NULL"} {
      dict set clone_slacks [$inst getName] [get_property $pin slack_max]
      dict set clone_slews [$inst getName] [eco_load_slew $inst]
    }
  }
}
set clone_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match {BUF*} [$master getName]] || [$inst isFixed]} {
    continue
  }
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < $clone_fanout} {
    continue
  }
  # the database keeps the netlist's escapes in a name (g_unit\[0\].u_lookup/...), which a
  # get_pins pattern did not match, so that no buffer under a generate block was ever looked at
  set pin [sta::find_pin "[$inst getName]/Y"]
  if {$pin eq "" || $pin eq "NULL"} {
    continue
  }
  if {$clone_snapshot} {
    set slack [expr {[dict exists $clone_slacks [$inst getName]] ? [dict get $clone_slacks [$inst getName]] : ""}]
    set slew [expr {[dict exists $clone_slews [$inst getName]] ? [dict get $clone_slews [$inst getName]] : ""}]
  } else {
    set slack [get_property $pin slack_max]
    set slew [eco_load_slew $inst]
  }
  set slow_edge [expr {$clone_slew ne "" && $slew ne "" && $slew > $clone_slew}]
  if {!$slow_edge && ($slack eq "" || $slack > $clone_slack)} {
    continue
  }
  # split along the wider spread of the loads, at the median
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs_sorted [lsort -integer $xs]
  set ys_sorted [lsort -integer $ys]
  set axis [expr {([lindex $xs_sorted end] - [lindex $xs_sorted 0]) >= ([lindex $ys_sorted end] - [lindex $ys_sorted 0]) ? 0 : 1}]
  set coords [expr {$axis == 0 ? $xs : $ys}]
  set median [lindex [lsort -integer $coords] [expr {[llength $coords] / 2}]]
  set twin [odb::dbInst_create $block $master "${::eco_prefix}_clone_$clone_count"]
  set twin_net [odb::dbNet_create $block "${::eco_prefix}_clone_net_$clone_count"]
  [$twin findITerm A] connect [$input getNet]
  [$twin findITerm Y] connect $twin_net
  set ax 0
  set ay 0
  set bx 0
  set by 0
  set moved 0
  foreach iterm $loads c $coords x $xs y $ys {
    if {$c >= $median} {
      $iterm disconnect
      $iterm connect $twin_net
      incr moved
      incr bx $x
      incr by $y
    } else {
      incr ax $x
      incr ay $y
    }
  }
  set kept [expr {[llength $loads] - $moved}]
  $twin setLocation [expr {$bx / $moved}] [expr {$by / $moved}]
  $twin setPlacementStatus PLACED
  if {$kept > 0} {
    $inst setLocation [expr {$ax / $kept}] [expr {$ay / $kept}]
  }
  incr clone_count
  puts [format "eco: %s (%s, %d loads, slack %s ps, slew %s ps) cloned as %s with %d of its loads" \
    [$inst getName] [$master getName] [llength $loads] $slack $slew [$twin getName] $moved]
}

# the routed database holds no guides, and repair builds the changed nets' parasitics from them
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_iterations 30
global_route -start_incremental
# sign-off's slew at the slow corner read up to 335 ps where the flow's read under 320 ps, on
# the scan enable's placement buffers (run 025): the repair keeps 8% below the limits
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 8}]
if {![info exists ::env(ECO_REPAIR_DESIGN)] || $::env(ECO_REPAIR_DESIGN)} {
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
}
# On the routed bank of this flow the setup repair crashed six times (signal 11 deep in a
# recursion, about 90 iterations in, at margins of 20 ps with and without buffering); at a
# margin of 5 ps and with the stack raised by the Makefile it ran through
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
repair_timing -hold -hold_margin $hold_margin -verbose
# With ECO_LOCK_UNCHANGED, cells whose shape and place are as before stay where they are while
# the new and resized ones are legalised, so that no untouched pin moves under its wires
set locked {}
if {[info exists ::env(ECO_LOCK_UNCHANGED)] && $::env(ECO_LOCK_UNCHANGED)} {
  set shapes_now [inst_shapes $block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $shapes_before $name] && \
         [dict get $shapes_before $name] eq [dict get $shapes_now $name] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] unchanged cells locked for legalisation"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# wires of changed nets are rebuilt by the incremental routers
set after [net_pins $block]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] } {
    continue
  }
  if { ![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name] || \
       [lsearch -exact $pdn_nets $name] >= 0 } {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets changed"

# The detailed router stopped with DRT-1231 (a pin without access point) in its third pass, on
# an untouched net at a cell beside the ECO's changes (run 035, the tag's scan enable). With
# ECO_NEIGHBOUR_GAP_UM, the nets of cells within that gap of a new or moved cell in its row are
# routed again with the changed ones, as are the nets of the pins in ECO_REROUTE_PINS.
set neighbour_gap [expr {[info exists ::env(ECO_NEIGHBOUR_GAP_UM)] ? $::env(ECO_NEIGHBOUR_GAP_UM) : ""}]
set rerouted {}
if {$neighbour_gap ne ""} {
  set gap [expr {round($neighbour_gap * [$block getDbUnitsPerMicron])}]
  set shapes_after [inst_shapes $block]
  set rows [dict create]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    if {![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne [dict get $shapes_after $name]} {
      lappend moved $inst
    }
  }
  set neighbours [dict create]
  foreach inst $moved {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x0 x1 other
      if {$x1 >= [$box xMin] - $gap && $x0 <= [$box xMax] + $gap && $other ne $inst} {
        dict set neighbours [$other getName] $other
      }
    }
  }
  foreach other [dict values $neighbours] {
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend rerouted $net
      }
    }
  }
  puts "eco: [llength $moved] cells new or moved, [dict size $neighbours] cells beside them"
}
if {[info exists ::env(ECO_REROUTE_PINS)]} {
  foreach name [split [string trim $::env(ECO_REROUTE_PINS)]] {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 921 "ECO_REROUTE_PINS names [string range $name 0 [expr {$split - 1}]], which is not in the block"
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 922 "ECO_REROUTE_PINS names $name, which has no net"
    }
    lappend rerouted [$iterm getNet]
  }
}
set extra 0
foreach net [lsort -unique $rerouted] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr extra
  }
}
puts "eco: $extra more nets routed again beside the changed cells"

# the rebuilt bank's incremental route ended with congestion (GRT-0116) after 869 changed nets;
# the detailed router takes what is left, and its violations are the check
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# With ECO_REROUTE_ALL every signal wire goes and the level is routed again from a new global
# route, since a later pass of the incremental detailed route stopped with DRT-1231 on a second
# untouched net (the tag's u_state/g_set[20].count_store[0]/D, run 035) after the nets beside the
# changes had been routed again.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: every signal wire removed ($cleared nets)"
  global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_all.rpt
}
orfs_write_db $::env(RESULTS_DIR)/eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco_grt.sdc

set ::eco_session 1
source $::env(PROJECT_FLOW)/eco_route.tcl
