# Hold delay at the top's input ports. The port budgets give each input a minimum delay of zero
# at the mean clock arrival, and with 5% of derate on both clock paths the L2 fill data reached
# the fill entries 127.9 ps early at the slow corner and the request data the edge registers
# 100.1 ps early (run 032), on paths with at least 181 ps of setup slack. Each such port gets a
# chain of buffers between the port and its port buffer, sized in rounds from the worst hold
# slack through the port buffer, and never longer than that path's setup slack allows.
# AXI4-Lite inputs are left out: with both corners loaded the flow misreads axi_clk's latency
# (see global_route.tcl), and sign-off found them 8.9 ps or more inside their hold budget.

proc port_hold_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  if {![string match "BUF*" [[[$load getInst] getMaster] getName]]} {
    return ""
  }
  return $load
}

proc port_hold_slack {iterm kind} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    error "port_hold: no timing pin for [[$iterm getInst] getName]"
  }
  set slack [get_property $pin slack_$kind]
  if {![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}

proc port_hold {{parasitics -global_routing}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set margin [expr {[info exists ::env(PORT_HOLD_MARGIN_PS)] ? $::env(PORT_HOLD_MARGIN_PS) : 15.0}]
  # setup slack left on a delayed path, for the difference between the global route's
  # parasitics and sign-off's extraction
  set setup_keep 25.0
  # A BUFx2 gave about 24 ps of hold and cost about 26 ps of setup on these paths (trial on run
  # 032's global route); the first round guesses a little more for both, and later rounds use
  # what each port's buffers gave.
  set first_guess 30.0
  set per_buffer [dict create]
  set count 0

  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics $parasitics
    set added 0
    set ports 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} {
        continue
      }
      if {[regexp {^(clk|rst_n|axi_rst_n|axi_.*|test_mode|scan_en)$} $name]} {
        continue
      }
      set first [port_hold_buffer $bterm]
      if {$first eq ""} {
        continue
      }
      set hold [port_hold_slack $first min]
      if {$hold >= $margin} {
        continue
      }
      set setup [port_hold_slack $first max]
      lassign [expr {[dict exists $per_buffer $name] ? [dict get $per_buffer $name] : [list $first_guess $first_guess]}] \
        per cost
      set n [expr {int(ceil(($margin - $hold) / $per))}]
      set room [expr {int(floor(($setup - $setup_keep) / $cost))}]
      if {$room < $n} {
        puts [format "port_hold: %s hold %.1f ps, setup %.1f ps leaves room for %d of %d buffers" \
          $name $hold $setup [expr {max($room, 0)}] $n]
        set n $room
      }
      if {$n < 1} {
        continue
      }

      # the chain goes between the port and its buffer, beside the buffer
      lassign [[$first getInst] getLocation] x y
      set net [$bterm getNet]
      $first disconnect
      for {set i 0} {$i < $n} {incr i} {
        set buffer [odb::dbInst_create $block $master "port_hold_$count"]
        set out [odb::dbNet_create $block "port_hold_net_$count"]
        incr count
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $out
      }
      $first connect $net
      dict set per_buffer $name [list $per $cost $n $hold $setup]
      incr added $n
      incr ports
    }
    puts "port_hold: round $round, $added buffers at $ports ports"
    if {$added == 0} {
      break
    }

    # what a buffer gave at each port, for the next round
    estimate_parasitics $parasitics
    dict for {name entry} $per_buffer {
      if {[llength $entry] != 5} {
        continue
      }
      lassign $entry per cost n hold setup
      set first [port_hold_buffer [$block findBTerm $name]]
      set gained [expr {([port_hold_slack $first min] - $hold) / $n}]
      set lost [expr {($setup - [port_hold_slack $first max]) / $n}]
      dict set per_buffer $name [list [expr {$gained > 5.0 ? $gained : $per}] [expr {$lost > 5.0 ? $lost : $cost}]]
    }
  }
  puts "port_hold: $count buffers"
}
