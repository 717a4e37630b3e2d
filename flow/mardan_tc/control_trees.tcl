# Buffer trees for the test controls, after global placement and ahead of the repair of
# placement. scan_en reaches every scan flop of the top and the partitions' own scan_en ports,
# and left to repair_design it became a daisy chain of 47 buffers, 2.68 ns long, whose last
# loads read -1,050.6 ps at the global route (run 028). Here its loads are grouped by place,
# level by level, each group under one buffer at its centre, so that every load sees a few
# buffers and short wires; repair may still resize or add to the tree.
#
# CONTROL_TREE_NETS names the ports; CONTROL_TREE_FANOUT (default 16) caps the loads of one
# buffer, and the bins grow from level to level (CONTROL_TREE_BINS, in um).

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fanout [expr {[info exists ::env(CONTROL_TREE_FANOUT)] ? $::env(CONTROL_TREE_FANOUT) : 16}]
set bins [expr {[info exists ::env(CONTROL_TREE_BINS)] ? $::env(CONTROL_TREE_BINS) : {25 80 240}}]
# a stronger buffer at each level up, since the wires grow with the bins
set masters {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

proc control_tree_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach port_name $::env(CONTROL_TREE_NETS) {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 930 "control tree: no net on port $port_name"
  }
  set net [$bterm getNet]
  # through the port's own buffers, to the net that fans out
  while {1} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1 || ![string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
      break
    }
    set output [[[lindex $sinks 0] getInst] findITerm Y]
    if {[$output getNet] eq "NULL"} {
      break
    }
    set net [$output getNet]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set first_count [llength $loads]
  set created 0
  set level 0
  foreach bin_um $bins {
    if {[llength $loads] <= $fanout} {
      break
    }
    set bin [expr {round($bin_um * $dbu)}]
    set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    if {$master eq "NULL"} {
      utl::error FLW 931 "control tree: no master [lindex $masters $level]"
    }
    # loads by bin, and within a bin in serpentine order, cut into groups of at most $fanout
    set by_bin [dict create]
    foreach iterm $loads {
      lassign [control_tree_centre $iterm] x y
      set column [expr {$x / $bin}]
      set row [expr {$y / $bin}]
      set band [expr {$y / max(1, $bin / 4)}]
      set key [expr {$band % 2 ? -$x : $x}]
      dict lappend by_bin "$column,$row" [list $iterm $x $y $band $key]
    }
    set next {}
    foreach cell [lsort [dict keys $by_bin]] {
      set members [lsort -integer -index 4 [dict get $by_bin $cell]]
      set members [lsort -integer -index 3 $members]
      set groups [expr {([llength $members] + $fanout - 1) / $fanout}]
      # equal groups, so that no buffer is left with one or two loads
      for {set g 0} {$g < $groups} {incr g} {
        set from [expr {$g * [llength $members] / $groups}]
        set to [expr {($g + 1) * [llength $members] / $groups - 1}]
        set group [lrange $members $from $to]
        set name [regsub -all {[^A-Za-z0-9_]} $port_name _]
        set buffer [odb::dbInst_create $block $master "control_tree_${name}_${level}_$created"]
        set out [odb::dbNet_create $block "control_tree_${name}_${level}_${created}_net"]
        set sx 0
        set sy 0
        foreach member $group {
          lassign $member iterm x y
          $iterm disconnect
          $iterm connect $out
          incr sx $x
          incr sy $y
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        set x [expr {$sx / [llength $group] - [$master getWidth] / 2}]
        set y [expr {$sy / [llength $group] - [$master getHeight] / 2}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [$buffer findITerm A]
        incr created
      }
    }
    utl::info FLW 932 [format "control tree %s level %d: %d loads under %d %s at %.0f um bins" \
      $port_name $level [llength $loads] [llength $next] [$master getName] $bin_um]
    set loads $next
    incr level
  }
  utl::info FLW 933 "control tree $port_name ([$net getName]): $first_count loads, $created buffers, [llength $loads] on the port"
}
global_connect
