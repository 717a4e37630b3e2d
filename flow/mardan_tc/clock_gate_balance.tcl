# Balances the top's gated clock branches against its ungated register tree, after the tree is
# built (sourced by cts_post.tcl through CTS_BALANCE_TCL, with placement parasitics estimated).
#
# The tree builder puts the clock gates' clock pins on the partitions' branch and delays the
# register branch to the partitions' inner flops, so that the gated registers were clocked
# about 390 ps ahead of the ungated ones after the tree (hold -349 ps between axi_clk and
# core_clk registers, run 026). Each gate here gets a chain of buffers ahead of its clock pin,
# sized in rounds until the mean arrival of its registers is within CGB_TOLERANCE_PS of the
# ungated registers' mean, or closer to it than one buffer's delay (about 45 ps), since a chain
# only adds whole buffers. The tree builder ignores clock latency set on pins, so the chain is
# built by hand. Times are in ps, the kit's Liberty unit.

# The register tree's root net crosses the tag, which no layer of the top can carry: its driver
# moves to the corridor below the tag first, and the tree is rebalanced for the detour
# (tag_crossings.tcl), so that the gates below are balanced against the tree as it will be routed.
source $::env(PROJECT_FLOW)/mardan_tc/tag_crossings.tcl
tag_crossings clock
estimate_parasitics -placement

# late groups of leaves get a branch of their own before the gates are balanced against the
# registers' mean (late_leaves.tcl)
source $::env(PROJECT_FLOW)/mardan_tc/late_leaves.tcl
late_leaves
estimate_parasitics -placement

set cgb_block [ord::get_db_block]
set cgb_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set cgb_tolerance [expr {[info exists ::env(CGB_TOLERANCE_PS)] ? $::env(CGB_TOLERANCE_PS) : 12.0}]
# a BUFx2 gave about 44 ps at the slow corner beside a gate (run 027 trial); the first round
# guesses a little more, so that it falls short rather than past the mean
set cgb_first_guess 48.0

proc cgb_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc cgb_is_gate {inst} {
  return [string match "ICG*" [[$inst getMaster] getName]]
}

# clock pins of the registers behind a net, through buffers and inverters, stopping at gates
proc cgb_register_pins {net} {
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
      if {[$master isBlock] || [cgb_is_gate $inst]} {
        continue
      }
      if {[$master isSequential]} {
        lappend pins $iterm
        continue
      }
      set name [$master getName]
      if {[string match "BUF*" $name] || [string match "INV*" $name] || [string match "CKINV*" $name]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $pins
}

proc cgb_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "clock_gate_balance: no timing pin for $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival]} {
    error "clock_gate_balance: no clock arrival at $name"
  }
  return $arrival
}

proc cgb_mean {pins} {
  set total 0.0
  foreach iterm $pins {
    set total [expr {$total + [cgb_arrival $iterm]}]
  }
  return [expr {$total / [llength $pins]}]
}

# the ungated registers: sequential cells whose clock net leads back to the clk port over
# buffers alone (ungated_clock_net of cts_post.tcl)
set cgb_ungated {}
set cgb_gates {}
foreach inst [$cgb_block getInsts] {
  set master [$inst getMaster]
  if {[cgb_is_gate $inst]} {
    lappend cgb_gates $inst
    continue
  }
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL" && [ungated_clock_net [$iterm getNet]]} {
      lappend cgb_ungated $iterm
    }
  }
}
if {[llength $cgb_ungated] == 0} {
  error "clock_gate_balance: no register on the ungated tree"
}

set cgb_count 0
set cgb_delay_per_buffer [dict create]
for {set round 1} {$round <= 5} {incr round} {
  estimate_parasitics -placement
  set target [cgb_mean $cgb_ungated]
  set added 0
  foreach gate $cgb_gates {
    set gclk [$gate findITerm GCLK]
    set clk [$gate findITerm CLK]
    if {[$gclk getNet] eq "NULL" || [$clk getNet] eq "NULL"} {
      continue
    }
    set pins [cgb_register_pins [$gclk getNet]]
    if {[llength $pins] == 0} {
      continue
    }
    set gap [expr {$target - [cgb_mean $pins]}]
    set per [expr {[dict exists $cgb_delay_per_buffer [$gate getName]] ? [dict get $cgb_delay_per_buffer [$gate getName]] : $cgb_first_guess}]
    set n [expr {int(floor($gap / $per))}]
    puts [format "clock_gate_balance: round %d %s: %d registers, %.1f ps ahead of the ungated mean %.1f ps" \
      $round [$gate getName] [llength $pins] $gap $target]
    if {$gap < $cgb_tolerance || $n < 1} {
      continue
    }
    # a chain of n buffers between the gate's clock net and its clock pin, beside the gate
    lassign [$gate getLocation] x y
    set before_arrival [cgb_arrival $clk]
    set net [$clk getNet]
    set first ""
    for {set i 0} {$i < $n} {incr i} {
      set buffer [odb::dbInst_create $cgb_block $cgb_master "cgb_delay_$cgb_count"]
      set out [odb::dbNet_create $cgb_block "cgb_delay_net_$cgb_count"]
      $out setSigType CLOCK
      incr cgb_count
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $out
    }
    $clk disconnect
    $clk connect $net
    incr added $n
    dict set cgb_delay_per_buffer [$gate getName] [list $per $n $before_arrival]
  }
  if {$added == 0} {
    break
  }
  # measure what a buffer gave at each gate for the next round's guess
  estimate_parasitics -placement
  foreach gate $cgb_gates {
    if {![dict exists $cgb_delay_per_buffer [$gate getName]]} {
      continue
    }
    set entry [dict get $cgb_delay_per_buffer [$gate getName]]
    if {[llength $entry] != 3} {
      continue
    }
    lassign $entry per n before_arrival
    set moved [expr {[cgb_arrival [$gate findITerm CLK]] - $before_arrival}]
    set measured [expr {$moved > 0 ? $moved / $n : $per}]
    dict set cgb_delay_per_buffer [$gate getName] [expr {max($measured, 5.0)}]
  }
  puts "clock_gate_balance: round $round added $added buffers"
}
puts "clock_gate_balance: $cgb_count delay buffers ahead of [llength $cgb_gates] clock gates"
