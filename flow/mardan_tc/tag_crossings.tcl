# Nets whose pins lie on both sides of the tag and within its height have no horizontal layer
# over it, yet the global router left such nets straight across the tag on M8, which it holds at
# no capacity (446 overflowed resources, run 029; 446 again in run 031): the router searches a
# net's own bounding box, widened a little, and the detour through a corridor above or below
# the tag leaves that box, while the Steiner points of a net with three pins or more fall inside
# the tag, where the router cannot move them. Here
# - a clock net whose buffer driver lies beside the tag moves its driver to the corridor below
#   the tag, midway between its loads;
# - a clock net whose driver lies in a corridor (as after that move) and whose loads lie beside
#   the tag on both sides within its height moves those loads, the tree's buffers, to the
#   corridor's corners: the Steiner trunk that joined them over the tag in run 031 then runs
#   along the corridor, and each branch goes up the channel on its own side;
# - a signal net whose driver lies beside the tag within its height gets a buffer at the far
#   corner of the nearer corridor, which takes the loads across the tag;
# - a signal net whose driver lies in a corridor gets a buffer at each of that corridor's
#   corners, for the loads on each side, where loads lie beside the tag on both sides.
# kinds names what is handled: "clock" after the tree is built (clock_gate_balance.tcl, with
# placement parasitics estimated, so that the rebalancing below can time the tree), "signal"
# before the global route (grt_pre.tcl) and again after the repair at the global route
# (global_route.tcl), whose long-wire buffers made a new crossing net in run 031. Timed there,
# the clock move left the resizer's parasitics inconsistent for the repair after the global
# route (EST-0104, run 030).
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
  set corners 0
  set added 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set type [$net getSigType]
    if {[lsearch $kinds [string tolower $type]] < 0} {
      continue
    }
    lassign [tag_crossings_pins $net $x0 $x1 $y0 $y1] driver west east inside
    if {$driver eq ""} {
      continue
    }
    lassign $driver iterm dx dy
    set inst [$iterm getInst]
    set in_height [expr {$dy > $y0 && $dy < $y1}]
    set west_high [tag_crossings_in_height $west $y0 $y1]
    set east_high [tag_crossings_in_height $east $y0 $y1]
    if {2 * $dx > $x0 + $x1} {
      set far $west
      set far_high $west_high
    } else {
      set far $east
      set far_high $east_high
    }

    if {$type eq "CLOCK"} {
      set before ""
      # a driver beside the tag (within reach of its edge) and within its height, with every pin
      # within that height
      if {$in_height && $dx >= $x0 - $reach && $dx <= $x1 + $reach && [llength $far] > 0 && $inside \
          && ![$inst isFixed] && [string match BUF* [[$inst getMaster] getName]]} {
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
        lassign [tag_crossings_pins $net $x0 $x1 $y0 $y1] driver west east inside
        lassign $driver iterm dx dy
        set in_height 0
        set west_high [tag_crossings_in_height $west $y0 $y1]
        set east_high [tag_crossings_in_height $east $y0 $y1]
      }
      # a driver in a corridor, within the tag's width, and loads beside the tag on both sides
      # within its height: the loads that are the tree's buffers go to the corridor's corners
      if {!$in_height && $dx >= $x0 && $dx <= $x1 && [llength $west_high] > 0 && [llength $east_high] > 0} {
        set below [expr {$dy <= $y0}]
        foreach side {west east} {
          foreach load [set ${side}_high] {
            set load_inst [[lindex $load 0] getInst]
            set name [[$load_inst getMaster] getName]
            if {[$load_inst isFixed] || ![string match BUF* $name]} {
              puts "tag_crossings: clock load [$load_inst getName] ($name) beside the tag stays"
              continue
            }
            set box [$load_inst getBBox]
            set x [expr {$side eq "west" ? $x0 + $row : $x1 - $row - [$box getDX]}]
            set y [expr {$below ? $y0 - 2 * $row - [$box getDY] : $y1 + 2 * $row}]
            $load_inst setLocation $x $y
            incr corners
            puts "tag_crossings: clock load [$load_inst getName] of [$net getName] to the corridor's $side corner"
          }
        }
      }
      if {$before ne ""} {
        tag_crossings_rebalance $inst $net $before
      }
    } elseif {$type eq "SIGNAL"} {
      if {$in_height && [llength $far_high] > 0} {
        # a driver beside the tag: one buffer at the far corner of the nearer corridor
        set below [expr {$dy - $y0 < $y1 - $dy}]
        set side [expr {2 * $dx > $x0 + $x1 ? "west" : "east"}]
        tag_crossings_buffer $net $far $side $below $master $x0 $x1 $y0 $y1 $row
        incr added
      } elseif {!$in_height && $dx >= $x0 - $reach && $dx <= $x1 + $reach && [llength $west_high] > 0 \
          && [llength $east_high] > 0} {
        # a driver in a corridor: a buffer at each of the corridor's corners
        set below [expr {$dy <= $y0}]
        tag_crossings_buffer $net $west west $below $master $x0 $x1 $y0 $y1 $row
        tag_crossings_buffer $net $east east $below $master $x0 $x1 $y0 $y1 $row
        incr added 2
      }
    }
  }
  puts "tag_crossings: $moved clock drivers moved, $corners clock loads moved to corners, $added buffers added"
}

# The driver (iterm, x, y) of a net, its loads west and east of the tag (each iterm, x, y), and
# whether every pin lies within the tag's height.
proc tag_crossings_pins {net x0 x1 y0 y1} {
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
  return [list $driver $west $east $inside]
}

proc tag_crossings_in_height {pins y0 y1} {
  set high {}
  foreach pin $pins {
    set y [lindex $pin 2]
    if {$y > $y0 && $y < $y1} {
      lappend high $pin
    }
  }
  return $high
}

# A buffer at the corridor's corner on the given side (below or above the tag) takes the loads.
proc tag_crossings_buffer {net loads side below master x0 x1 y0 y1 row} {
  set block [ord::get_db_block]
  set y [expr {$below ? $y0 - 2 * $row - [$master getHeight] : $y1 + 2 * $row}]
  set x [expr {$side eq "west" ? $x0 + $row : $x1 - $row - [$master getWidth]}]
  set base "tag_crossing_[regsub -all {[^A-Za-z0-9_]} [$net getName] _]"
  set name $base
  set count 0
  while {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
    incr count
    set name "${base}_$count"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block "${name}_net"]
  foreach load $loads {
    set load_iterm [lindex $load 0]
    $load_iterm disconnect
    $load_iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "tag_crossings: [$net getName] takes [$buffer getName] at the $side corner for [llength $loads] loads across the tag"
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
