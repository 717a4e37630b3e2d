# Late leaves of the top's register tree get a branch of their own (sourced by
# clock_gate_balance.tcl after the tree is built, with placement parasitics estimated).
#
# The tree builder places its branch points as if the partitions were not there. The registers
# in the south margin below bank 2 hung on a branch point in the channel between banks 0 and 2,
# and reached it by a wire of about 100 um around the bank: they were clocked 115 ps after the
# register tree's mean at the fast corner with the tree's own wire model (M5), and 210 ps after
# it with the platform's clock wire model (trial on early views of the partitions, run 031), where the worst hold
# misses of run 030 lay. Here each group of leaf buffers that is later than the ungated
# registers' mean by more than LATE_LEAF_PS is taken off its parent net and driven by a chain of
# tree buffers from the nearest earlier tree net, along a path that crosses no block, and
# the chain is then padded with buffers until the group's mean meets the registers' mean.
# Times are in ps at the slow corner with the tree's wire model, as the gate balancing reads them.

proc ll_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ll_arrival {inst_name pin_name} {
  set pin [sta::find_pin "$inst_name/$pin_name"]
  if {$pin eq "" || $pin eq "NULL"} {
    error "late_leaves: no timing pin $inst_name/$pin_name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "late_leaves: no clock arrival at $inst_name/$pin_name"
  }
  return $arrival
}

proc ll_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# 1 where the segment from (x0, y0) to (x1, y1), horizontal or vertical, stays clear of every
# block and macro, with a margin
proc ll_segment_clear {x0 y0 x1 y1 boxes margin} {
  set lx [expr {min($x0, $x1) - $margin}]
  set hx [expr {max($x0, $x1) + $margin}]
  set ly [expr {min($y0, $y1) - $margin}]
  set hy [expr {max($y0, $y1) + $margin}]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$lx < $bx1 && $hx > $bx0 && $ly < $by1 && $hy > $by0} {
      return 0
    }
  }
  return 1
}

proc late_leaves {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set late_ps [expr {[info exists ::env(LATE_LEAF_PS)] ? $::env(LATE_LEAF_PS) : 40.0}]
  set step [expr {round(40.0 * $dbu)}]
  set margin [expr {round(1.0 * $dbu)}]
  set tree_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # registers on the ungated tree, by leaf buffer
  estimate_parasitics -placement
  set leaves [dict create]
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match "ICG*" [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![ungated_clock_net $net]} {
        continue
      }
      set driver [ll_driver $net]
      if {$driver eq ""} {
        continue
      }
      set arrival [ll_arrival [$inst getName] [[$iterm getMTerm] getName]]
      set total [expr {$total + $arrival}]
      incr count
      dict lappend leaves [[$driver getInst] getName] $arrival
    }
  }
  if {$count == 0} {
    error "late_leaves: no register on the ungated tree"
  }
  set target [expr {$total / $count}]

  # tree nets that can feed a chain: outputs of ungated tree buffers that drive no register
  set sources {}
  foreach inst [$block getInsts] {
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
      continue
    }
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL" || [dict exists $leaves [$inst getName]]} {
      continue
    }
    set net [$out getNet]
    if {[$net getSigType] ne "CLOCK" || ![ungated_clock_net $net]} {
      continue
    }
    lappend sources [list $inst $net [ll_arrival [$inst getName] Y] {*}[ll_xy $out]]
  }

  # late leaves, grouped by their parent net
  set groups [dict create]
  dict for {name arrivals} $leaves {
    set sum 0.0
    foreach a $arrivals {
      set sum [expr {$sum + $a}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    if {$mean - $target <= $late_ps} {
      continue
    }
    set leaf [$block findInst $name]
    set input [$leaf findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    dict lappend groups [[$input getNet] getName] [list $leaf $mean [llength $arrivals]]
  }
  puts [format "late_leaves: %d registers on the ungated tree, mean %.1f ps; %d parent nets with leaves over %.0f ps late" \
    $count $target [dict size $groups] $late_ps]

  set added 0
  set serial 0
  dict for {parent members} $groups {
    if {[llength $members] < 2} {
      puts "late_leaves: $parent has one late leaf, left"
      continue
    }
    set cx 0
    set cy 0
    set registers 0
    set before 0.0
    foreach member $members {
      lassign $member leaf mean n
      lassign [ll_xy [$leaf findITerm A]] x y
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
      set before [expr {$before + $mean * $n}]
      incr registers $n
    }
    set cx [expr {$cx / [llength $members]}]
    set cy [expr {$cy / [llength $members]}]
    set before [expr {$before / $registers}]

    # the nearest source that is early enough and reaches the group along a clear L-shaped path
    set best ""
    foreach source $sources {
      lassign $source inst net arrival sx sy
      if {$arrival > $target - 250.0} {
        continue
      }
      set distance [expr {abs($sx - $cx) + abs($sy - $cy)}]
      foreach corner [list [list $sx $cy] [list $cx $sy]] {
        lassign $corner kx ky
        if {[ll_segment_clear $sx $sy $kx $ky $boxes $margin] && [ll_segment_clear $kx $ky $cx $cy $boxes $margin]} {
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst $net $sx $sy $kx $ky]
          }
        }
      }
    }
    if {$best eq ""} {
      puts "late_leaves: no clear path to the [llength $members] late leaves of $parent, left"
      continue
    }
    lassign $best distance source net sx sy kx ky
    puts [format "late_leaves: %d leaves (%d registers, %.1f ps late) of %s at (%.1f, %.1f) from %s at (%.1f, %.1f), %.0f um" \
      [llength $members] $registers [expr {$before - $target}] $parent [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
      [$source getName] [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}] [expr {$distance / double($dbu)}]]

    # buffer points every step along the path, the last at the group's centre
    set points {}
    set walked 0
    foreach segment [list [list $sx $sy $kx $ky] [list $kx $ky $cx $cy]] {
      lassign $segment x0 y0 x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$length == 0} {
        continue
      }
      for {set d [expr {$step - $walked}]} {$d < $length} {incr d $step} {
        set f [expr {double($d) / $length}]
        lappend points [list [expr {round($x0 + $f * ($x1 - $x0))}] [expr {round($y0 + $f * ($y1 - $y0))}]]
      }
      set walked [expr {($walked + $length) % $step}]
    }
    lappend points [list $cx $cy]
    set chain_net $net
    set last ""
    foreach point $points {
      lassign $point x y
      set buffer [odb::dbInst_create $block $tree_master "late_leaf_buf_$serial"]
      set out [odb::dbNet_create $block "late_leaf_net_$serial"]
      $out setSigType CLOCK
      incr serial
      incr added
      [$buffer findITerm A] connect $chain_net
      [$buffer findITerm Y] connect $out
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set chain_net $out
      set last $buffer
    }
    foreach member $members {
      set input [[lindex $member 0] findITerm A]
      $input disconnect
      $input connect $chain_net
    }

    # pad ahead of the last chain buffer until the group's mean meets the registers' mean
    set per 40.0
    for {set round 1} {$round <= 4} {incr round} {
      estimate_parasitics -placement
      set sum 0.0
      foreach member $members {
        set sum [expr {$sum + [ll_arrival [[lindex $member 0] getName] Y]}]
      }
      set leaf_mean [expr {$sum / [llength $members]}]
      # the leaves' outputs lead their registers by about the leaf buffers' wire and load
      set gap [expr {$target - ($leaf_mean + 5.0)}]
      set n [expr {int(floor($gap / $per))}]
      puts [format "late_leaves: round %d: leaves' outputs at %.1f ps, %.1f ps ahead" $round $leaf_mean $gap]
      if {$n < 1} {
        break
      }
      set input [$last findITerm A]
      set feed [$input getNet]
      set first_arrival [ll_arrival [$last getName] Y]
      lassign [$last getLocation] lx ly
      for {set i 0} {$i < $n} {incr i} {
        set buffer [odb::dbInst_create $block $pad_master "late_leaf_pad_$serial"]
        set out [odb::dbNet_create $block "late_leaf_net_$serial"]
        $out setSigType CLOCK
        incr serial
        incr added
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $out
        $buffer setLocation $lx $ly
        $buffer setPlacementStatus PLACED
        set feed $out
      }
      $input disconnect
      $input connect $feed
      estimate_parasitics -placement
      set moved [expr {[ll_arrival [$last getName] Y] - $first_arrival}]
      set per [expr {$moved > 0 ? max($moved / $n, 5.0) : $per}]
    }
  }
  puts "late_leaves: $added buffers added"
}
