# After the clock tree: hang each SRAM clock pin on the nearest leaf net of the
# ungated register tree, source the level's SDC again so that the port budgets
# count from the built tree's mean arrival, and repair setup and hold.

set block [ord::get_db_block]

# a net is on the ungated register tree if buffers alone lead back to the clk port
proc ungated_clock_net {net} {
  set seen 0
  while {$seen < 64} {
    incr seen
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
      return 0
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# leaf nets: nets that clock registers, driven by a tree buffer on the ungated tree
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $leaves $name]} {
      dict set leaves $name $net
    }
  }
}
set candidates {}
dict for {name net} $leaves {
  if {![ungated_clock_net $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend candidates [list $net $x $y]
    }
  }
}
if {[llength $::macro_clock_pins] > 0 && [llength $candidates] == 0} {
  error "cts_post: no leaf net of the ungated register tree to hang the SRAM clocks on"
}
foreach iterm $::macro_clock_pins {
  lassign [$iterm getAvgXY] ok px py
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts_post: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# scan chains in the order of the tree's leaves (scan_reorder.tcl)
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER)} {
  source $::env(PROJECT_FLOW)/scan_reorder.tcl
  scan_reorder
}

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# a level may balance its gated branches by hand (the top: mardan_tc/clock_gate_balance.tcl)
if {[info exists ::env(CTS_BALANCE_TCL)] && $::env(CTS_BALANCE_TCL) ne ""} {
  source $::env(CTS_BALANCE_TCL)
  estimate_parasitics -placement
}
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc

# a level whose tree is known to be off can be taken through routing unrepaired
if { [info exists ::env(CTS_REPAIR_HOLD)] && !$::env(CTS_REPAIR_HOLD) } {
  repair_timing_helper -setup
} elseif { ![info exists ::env(CTS_REPAIR)] || $::env(CTS_REPAIR) } {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns
report_worst_slack -min
