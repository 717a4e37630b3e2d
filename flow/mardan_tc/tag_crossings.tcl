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
proc tag_crossings {} {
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
      $inst setLocation $x [expr {$y0 - 2 * $row - [$box getDY]}]
      incr moved
      puts "tag_crossings: clock driver [$inst getName] to the corridor below the tag"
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
