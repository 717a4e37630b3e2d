# The top's clock tree balanced again on the global route's parasitics. The tree and
# clock_gate_balance.tcl balance on placement estimates, and after routing some branches came out
# far from them: the unit 1 edge's request registers were clocked 86 ps and its return buffers
# 74 ps after the registers' mean at the slow corner, fill entries up to 61 ps after it, and the
# registers inside bank 1 131 ps after those inside bank 0 (sign-off and flat timing of run 032).
# Each clock gate's registers, and each partition's inner registers, are brought back to the
# mean of the ungated registers here, a gate by the middle of its registers' earliest and latest
# arrival: an early branch gets buffers ahead of its clock pin, and a late one loses the delay
# buffers that serve its clock pin alone, or else is hung one level nearer the root when that
# measures earlier, and gets buffers in the next round if it is then early. A partition's inner
# registers are taken as clocked at its clock pin's arrival plus the middle of the clock tree
# paths in its slow view.

proc rebalance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc rebalance_is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match "BUF*" $name] && ![[$inst getMaster] isBlock]}]
}

# clock pins of the registers behind a net, through buffers, stopping at gates and partitions
proc rebalance_register_pins {net} {
  set pins {}
  set todo [list $net]
  set seen 0
  while {[llength $todo] > 0 && $seen < 100000} {
    incr seen
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match "ICG*" [$master getName]]} {
        continue
      }
      if {[$master isSequential]} {
        lappend pins $iterm
        continue
      }
      if {[rebalance_is_buffer $inst]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $pins
}

proc rebalance_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "clock_rebalance: no clock arrival at $name"
  }
  return $arrival
}

proc rebalance_mean {pins} {
  set total 0.0
  foreach iterm $pins {
    set total [expr {$total + [rebalance_arrival $iterm]}]
  }
  return [expr {$total / [llength $pins]}]
}

# middle of the earliest and latest arrival, which a gate's whole branch moves by
proc rebalance_middle {pins} {
  set arrivals [lmap iterm $pins { rebalance_arrival $iterm }]
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

# middle of a partition's clock tree paths at the slow corner, from its Liberty view
proc rebalance_inner_latency {master} {
  foreach path $::env(SLOW_LIB_FILES) {
    if {[file tail $path] ne "${master}_slow.lib"} {
      continue
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      if {![regexp "timing_type : $kind;\\s+cell_rise\\(scalar\\)\\s+.\\s+values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
        error "clock_rebalance: no $kind in $path"
      }
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  error "clock_rebalance: no slow view of $master"
}

# a group's clock pin, the registers that it clocks, and the latency added behind the pin
proc rebalance_groups {block} {
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "ICG*" [$master getName]]} {
      set gclk [$inst findITerm GCLK]
      set clk [$inst findITerm CLK]
      if {[$gclk getNet] eq "NULL" || [$clk getNet] eq "NULL"} {
        continue
      }
      set pins [rebalance_register_pins [$gclk getNet]]
      if {[llength $pins] > 0} {
        lappend groups [list [$inst getName] $clk $pins 0.0]
      }
    } elseif {[$master isBlock]} {
      set clk [$inst findITerm clk]
      if {$clk ne "NULL" && [$clk getNet] ne "NULL"} {
        lappend groups [list [$inst getName] $clk {} [rebalance_inner_latency [$master getName]]]
      }
    }
  }
  return $groups
}

proc rebalance_group_arrival {group} {
  lassign $group name clk pins inner
  if {[llength $pins] == 0} {
    return [expr {[rebalance_arrival $clk] + $inner}]
  }
  return [rebalance_middle $pins]
}

proc clock_rebalance {{parasitics -global_routing}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set tolerance [expr {[info exists ::env(REBALANCE_TOLERANCE_PS)] ? $::env(REBALANCE_TOLERANCE_PS) : 12.0}]
  set ungated [rebalance_ungated]
  set groups [rebalance_groups $block]
  set per [dict create]
  set count 0
  set removed 0

  for {set round 1} {$round <= 5} {incr round} {
    estimate_parasitics $parasitics
    set target [rebalance_mean $ungated]
    set changed 0
    foreach group $groups {
      lassign $group name clk pins inner
      set gap [expr {$target - [rebalance_group_arrival $group]}]
      puts [format "clock_rebalance: round %d %s: %.1f ps ahead of the ungated mean %.1f ps" $round $name $gap $target]
      if {abs($gap) < $tolerance} {
        continue
      }
      set net [$clk getNet]
      set driver [rebalance_driver $net]

      if {$gap > 0} {
        # early: a chain of buffers ahead of the clock pin
        set delay [expr {[dict exists $per $name] ? [dict get $per $name] : 30.0}]
        set n [expr {int(floor($gap / $delay))}]
        if {$n < 1} {
          continue
        }
        lassign [[$clk getInst] getLocation] x y
        if {[[[$clk getInst] getMaster] isBlock]} {
          lassign [$clk getAvgXY] ok x y
        }
        set before [rebalance_group_arrival $group]
        set input $net
        for {set i 0} {$i < $n} {incr i} {
          set buffer [odb::dbInst_create $block $master "rebalance_delay_$count"]
          set out [odb::dbNet_create $block "rebalance_delay_net_$count"]
          $out setSigType CLOCK
          incr count
          [$buffer findITerm A] connect $input
          [$buffer findITerm Y] connect $out
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          set input $out
        }
        $clk disconnect
        $clk connect $input
        estimate_parasitics $parasitics
        set moved [expr {[rebalance_group_arrival $group] - $before}]
        dict set per $name [expr {$moved > 5.0 ? $moved / $n : $delay}]
        incr changed
        continue
      }

      # late: drop a delay buffer that serves this clock pin alone
      if {$driver ne "" && [rebalance_is_buffer [$driver getInst]] && [llength [$net getITerms]] == 2} {
        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        $clk disconnect
        $clk connect $input
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
        incr changed
        continue
      }

      # late and shared: hang the clock pin one level nearer the root if that is earlier
      if {$driver eq "" || ![rebalance_is_buffer [$driver getInst]]} {
        continue
      }
      set parent [[[$driver getInst] findITerm A] getNet]
      set before [rebalance_group_arrival $group]
      $clk disconnect
      $clk connect $parent
      estimate_parasitics $parasitics
      set after [rebalance_group_arrival $group]
      if {$after > $before - 5.0} {
        $clk disconnect
        $clk connect $net
        puts [format "clock_rebalance: %s stays, %.1f ps one level up" $name $after]
      } else {
        incr changed
      }
    }
    puts "clock_rebalance: round $round changed $changed clock pins"
    if {$changed == 0} {
      break
    }
  }
  estimate_parasitics $parasitics
  puts "clock_rebalance: $count delay buffers added, $removed removed"
}

# clock pins of the registers whose clock net leads back to the clk port over buffers alone
proc rebalance_ungated {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match "ICG*" [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
          lappend pins $iterm
          break
        }
        set driver [rebalance_driver $net]
        if {$driver eq "" || ![rebalance_is_buffer [$driver getInst]]} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
          break
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    error "clock_rebalance: no register on the ungated tree"
  }
  return $pins
}
