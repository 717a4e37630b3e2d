# Nets whose pins lie on both sides of the tag and within its height have no horizontal layer
# over it, yet the global router left two of them straight across the tag on M8, which it holds
# at no capacity (446 overflowed resources, run 029): the register tree's root net, whose root
# buffer the tree put in the channel east of the tag and one of whose two loads in the channel
# west of it, and a dispatch row that the tag drives from its east edge to the banks on both
# sides. The Steiner points of such nets fall inside the tag, where the router cannot move
# them. Here
# - a clock net's buffer driver moves to the corridor below the tag, midway between its loads,
#   so that both branches run through the corridor;
# - a net driven by a partition's pin beside the tag gets a buffer in the nearer corridor, at
#   the tag's far corner, which takes the loads on the far side.
# kinds names what is handled: "clock" after the tree is built (clock_gate_balance.tcl, with
# placement parasitics estimated, so that the rebalancing below can time the tree), "signal" before
# the global route (grt_pre.tcl). Timed there, the clock move left the resizer's parasitics
# inconsistent for the repair after the global route (EST-0104, run 030).
proc tag_crossings {{kinds {clock signal}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tag ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tc_tag"} {
      set tag [$inst getBBox]
    }
  }
  if {$tag eq ""} {
    error "tag_crossings: no tc_tag instance"
  }
  set x0 [$tag xMin]
  set x1 [$tag xMax]
  set y0 [$tag yMin]
  set y1 [$tag yMax]
  set row [expr {round(0.27 * $dbu)}]
  set reach [expr {round(12.0 * $dbu)}]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set moved 0
  set added 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set west {}
    set east {}
    set inside 1
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {$y <= $y0 || $y >= $y1} {
        set inside 0
      }
      if {[$iterm isOutputSignal]} {
        set driver [list $iterm $x $y]
      } elseif {$x < $x0} {
        lappend west [list $iterm $x $y]
      } elseif {$x > $x1} {
        lappend east [list $iterm $x $y]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign $driver iterm dx dy
    set inst [$iterm getInst]
    set type [$net getSigType]
    # a driver beside the tag (a partition's pin may lie on the tag's own edge) and within its
    # height, and the loads across the tag from it
    if {$dy <= $y0 || $dy >= $y1 || $dx < $x0 - $reach || $dx > $x1 + $reach} {
      continue
    }
    if {2 * $dx > $x0 + $x1} {
      set far $west
    } else {
      set far $east
    }
    if {[llength $far] == 0} {
      continue
    }
    # a clock net moves only where every pin lies within the tag's height
    if {$type eq "CLOCK" && !$inside} {
      continue
    }
    if {[lsearch $kinds [string tolower $type]] < 0} {
      continue
    }
    if {$type eq "CLOCK"} {
      if {[$inst isFixed] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set sum 0
      set count 0
      foreach load [concat $west $east] {
        incr sum [lindex $load 1]
        incr count
      }
      set box [$inst getBBox]
      set x [expr {$sum / $count - [$box getDX] / 2}]
      set before [tag_crossings_load_arrival $net]
      $inst setLocation $x [expr {$y0 - 2 * $row - [$box getDY]}]
      incr moved
      puts "tag_crossings: clock driver [$inst getName] to the corridor below the tag"
      tag_crossings_rebalance $inst $net $before
    } elseif {$type eq "SIGNAL" && [[$inst getMaster] isBlock]} {
      set below [expr {$dy - $y0 < $y1 - $dy}]
      set y [expr {$below ? $y0 - 2 * $row - [$master getHeight] : $y1 + 2 * $row}]
      set x [expr {2 * $dx > $x0 + $x1 ? $x0 + $row : $x1 - $row - [$master getWidth]}]
      set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
      set buffer [odb::dbInst_create $block $master "tag_crossing_$name"]
      set out [odb::dbNet_create $block "tag_crossing_${name}_net"]
      foreach load $far {
        set load_iterm [lindex $load 0]
        $load_iterm disconnect
        $load_iterm connect $out
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr added
      puts "tag_crossings: [$net getName] takes [$buffer getName] for [llength $far] loads across the tag"
    }
  }
  puts "tag_crossings: $moved clock drivers moved, $added buffers added"
}

# Mean slow-corner clock arrival at a clock net's loads, on placement parasitics.
proc tag_crossings_load_arrival {net} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "tag_crossings: no clock arrival at the loads of [$net getName]"
  }
  return [expr {$sum / $count}]
}

# The tree builder timed the moved net as a straight wire over the tag, which no layer of the
# top can carry, and balanced the register tree against the partitions and the clock gates on
# that estimate. The detour through the corridor put the register tree's loads about 210 ps
# later at the fast corner (run 029's global route), so that gated registers and the partitions
# ran that far ahead of the ungated registers: hold read -242 ps inside u_edge1 and setup
# -184.7 ps into the partitions. The tree's own delay buffers ahead of the moved driver are
# taken out, nearest first, while the arrival at its loads stays later than before the move by
# more than half a buffer's delay; what a buffer cannot correct stays and is printed.
proc tag_crossings_rebalance {inst net before} {
  set block [ord::get_db_block]
  set after [tag_crossings_load_arrival $net]
  puts [format "tag_crossings: loads of %s at %.1f ps (slow) before the move, %.1f ps after" [$net getName] $before $after]
  set removed 0
  while {1} {
    # up the single-load chain of buffers that feeds the moved driver, to the nearest of the
    # tree's delay buffers (clkbuf_regs_0_core_clk stands between them and the driver)
    set stage $inst
    set driver ""
    while {$driver eq ""} {
      set input [[$stage findITerm A] getNet]
      set upper ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set upper [$iterm getInst]
        }
      }
      if {$upper eq "" || ![string match "BUF*" [[$upper getMaster] getName]] || [llength [$input getITerms]] != 2} {
        break
      }
      # the first delay buffer, which the clock port drives through its long wire, stays: taken
      # out, it left the port's wire on the next stage and the loads 47 ps later (trial on run
      # 029's tree)
      set upper_input [[$upper findITerm A] getNet]
      if {[string match "delaybuf_*" [$upper getName]] && [llength [$upper_input getBTerms]] == 0} {
        set driver $upper
      }
      set stage $upper
    }
    if {$driver eq ""} {
      break
    }
    set excess [expr {$after - $before}]
    set a [get_property [sta::find_pin "[$driver getName]/A"] arrival_max_rise]
    set y [get_property [sta::find_pin "[$driver getName]/Y"] arrival_max_rise]
    set gain [expr {$y - $a}]
    if {$excess < $gain / 2.0} {
      break
    }
    # the delay buffer's loads go back on its input net, and the buffer and its output net go
    set upstream [[$driver findITerm A] getNet]
    set downstream [[$driver findITerm Y] getNet]
    foreach iterm [$downstream getITerms] {
      if {[$iterm getInst] ne $driver} {
        $iterm disconnect
        $iterm connect $upstream
      }
    }
    set name [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $downstream
    incr removed
    set after [tag_crossings_load_arrival $net]
    puts [format "tag_crossings: delay buffer %s (%.1f ps) taken out, loads of %s at %.1f ps" $name $gain [$net getName] $after]
  }
  puts [format "tag_crossings: %d delay buffers taken out ahead of %s, %.1f ps left over the arrival before the move" \
    $removed [$inst getName] [expr {$after - $before}]]

  # What is left is added ahead of the port's other branch, the partitions' and the clock gates'
  # tree, one buffer at a time while the lag left is over half a buffer's delay there (one such
  # buffer added 67 to 78 ps in trials, so nothing is added for a lag under 35 ps).
  if {$after - $before < 35.0} {
    return
  }
  set stage $inst
  set port_net ""
  while {$port_net eq ""} {
    set input [[$stage findITerm A] getNet]
    if {[llength [$input getBTerms]] > 0} {
      set port_net $input
      break
    }
    set upper ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper [$iterm getInst]
      }
    }
    if {$upper eq "" || ![string match "BUF*" [[$upper getMaster] getName]]} {
      puts "tag_crossings: no clock port found ahead of [$inst getName]"
      return
    }
    set stage $upper
  }
  set others {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] ne $stage} {
      lappend others $iterm
    }
  }
  if {[llength $others] == 0} {
    return
  }
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set anchor [lindex $others 0]
  set feed $port_net
  set added 0
  while {1} {
    set lag [expr {$after - $before}]
    set load_pin [sta::find_pin "[[$anchor getInst] getName]/[[$anchor getMTerm] getName]"]
    set start [get_property $load_pin arrival_max_rise]
    set buffer [odb::dbInst_create $block $master "tag_crossing_clock_delay_$added"]
    set out [odb::dbNet_create $block "tag_crossing_clock_delay_${added}_net"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $out
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $out
    }
    lassign [[$anchor getInst] getLocation] ax ay
    $buffer setLocation $ax $ay
    $buffer setPlacementStatus PLACED
    set feed $out
    tag_crossings_load_arrival $net
    set load_pin [sta::find_pin "[[$anchor getInst] getName]/[[$anchor getMTerm] getName]"]
    set step [expr {[get_property $load_pin arrival_max_rise] - $start}]
    set before [expr {$before + $step}]
    incr added
    puts [format "tag_crossings: %s ahead of the port's other branch adds %.1f ps; lag %.1f ps" \
      [$buffer getName] $step [expr {$after - $before}]]
    if {$after - $before < $step / 2.0 || $added >= 8} {
      break
    }
  }
}
