# Route ECO on the top's routed database (route_eco_stage.tcl, `make route-eco-mardan_tc`); it is
# not a step of the flow. A partition's abstract is one obstruction over its whole outline on M1
# to M6, and the kit's spacing table gives such wide metal 72 nm to any shape on M4 to M6. A top
# net on the M5 track 72 nm from a partition's edge that leaves it by a via beside the partition
# puts the via's M4 or M6 landing inside those 72 nm: waypoint_bank2_b_53_out at bank 1's east
# edge, whose V4 landing lies 61 nm from the edge (run 037).
#
# For each violation that the router's report lists against a partition, the stage takes the
# named nets' wires, puts a minimum-width obstruction on each routing layer with a wide spacing
# rule that runs parallel to the nearest partition edge, ending at the wide spacing from the edge
# so that it bars the tracks whose vias would land inside it, and routes again within the nets'
# guides. An obstruction leaves out every stretch of the edge where another net's wire or via, or
# a supply wire, lies in its band, so that no untouched wire meets one. The obstructions are
# removed after the route; every other wire stays as it was. On run 037's route (one violation)
# the router then read 7 violations after its first pass and 3 from the 8th to the 21st, where
# the run was stopped (run 038): the guides hold the net to a column with three M5 tracks
# beside the bank, whose wires lie 24, 72 and 120 nm from its edge; the first is barred by the
# wide spacing, a via off the second lands inside it, and the third is taken along most of the
# edge.

proc route_eco_edge_layers {block inst_box vbox} {
  # the nearest edge of the partition to the violation: east, west, north or south
  set d [dict create \
    east [expr {abs([$vbox xMin] - [$inst_box xMax])}] \
    west [expr {abs([$vbox xMax] - [$inst_box xMin])}] \
    north [expr {abs([$vbox yMin] - [$inst_box yMax])}] \
    south [expr {abs([$vbox yMax] - [$inst_box yMin])}]]
  set best east
  foreach side {west north south} {
    if {[dict get $d $side] < [dict get $d $best]} {
      set best $side
    }
  }
  return $best
}

proc route_eco_shape_box {s layer} {
  # the box of a wire shape or a via's landing on the layer, or an empty list
  if {[$s isVia]} {
    set via [$s getTechVia]
    if {$via eq "NULL"} {
      set via [$s getVia]
    }
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        set dx [expr {([$s xMin] + [$s xMax]) / 2}]
        set dy [expr {([$s yMin] + [$s yMax]) / 2}]
        return [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
    }
    return {}
  }
  if {[$s getTechLayer] ne $layer} {
    return {}
  }
  return [list [$s xMin] [$s yMin] [$s xMax] [$s yMax]]
}

proc route_eco_svia_box {sb layer} {
  # the landing on the layer of a supply via, or an empty list
  set via [$sb getTechVia]
  if {$via eq "NULL"} {
    set via [$sb getBlockVia]
  }
  lassign [$sb getViaXY] vx vy
  set found {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      set b [list [expr {[$box xMin] + $vx}] [expr {[$box yMin] + $vy}] \
        [expr {[$box xMax] + $vx}] [expr {[$box yMax] + $vy}]]
      if {$found eq {}} {
        set found $b
      } else {
        lassign $found x0 y0 x1 y1
        lassign $b a0 b0 a1 b1
        set found [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] \
          [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
      }
    }
  }
  return $found
}

proc route_eco_overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc route_eco_occupied {block band layer skip} {
  # boxes on the layer that meet the band: other nets' wires and vias, and supply wires
  set found {}
  foreach net [$block getNets] {
    if {[dict exists $skip [$net getName]]} {
      continue
    }
    if {[$net isSpecial]} {
      foreach sw [$net getSWires] {
        foreach sb [$sw getWires] {
          if {[$sb isVia]} {
            set b [route_eco_svia_box $sb $layer]
            if {$b eq {}} {
              continue
            }
          } elseif {[$sb getTechLayer] eq $layer} {
            set b [list [$sb xMin] [$sb yMin] [$sb xMax] [$sb yMax]]
          } else {
            continue
          }
          if {[route_eco_overlaps $b $band]} {
            lappend found $b
          }
        }
      }
      continue
    }
    set near 0
    foreach g [$net getGuides] {
      set gb [$g getBox]
      if {[route_eco_overlaps [list [$gb xMin] [$gb yMin] [$gb xMax] [$gb yMax]] $band]} {
        set near 1
        break
      }
    }
    if {!$near || [$net getWire] eq "NULL"} {
      continue
    }
    set it [odb::dbWirePathItr]
    $it begin [$net getWire]
    set path [odb::dbWirePath]
    set ps [odb::dbWirePathShape]
    while {[$it getNextPath $path]} {
      while {[$it getNextShape $ps]} {
        set b [route_eco_shape_box [$ps cget -shape] $layer]
        if {$b ne {} && [route_eco_overlaps $b $band]} {
          lappend found $b
        }
      }
    }
  }
  return $found
}

proc route_eco_free_spans {lo hi taken} {
  # the parts of [lo, hi] outside every taken interval
  set spans {}
  set at $lo
  foreach iv [lsort -integer -index 0 $taken] {
    lassign $iv a b
    if {$a > $at} {
      lappend spans [list $at [expr {min($a, $hi)}]]
    }
    set at [expr {max($at, $b)}]
    if {$at >= $hi} {
      break
    }
  }
  if {$at < $hi} {
    lappend spans [list $at $hi]
  }
  return $spans
}

proc route_eco_run {report_in report_out} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  if {![file exists $report_in]} {
    utl::error FLW 930 "route_eco: no router report $report_in"
  }
  set stream [open $report_in]
  set text [read $stream]
  close $stream

  # violations against a partition: {inst net box}
  set hits {}
  set names [dict create]
  foreach {- srcs x0 y0 x1 y1 layer} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    if {![regexp {inst:(\S+)} $srcs - inst_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set vbox [odb::Rect x [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    foreach {- name} [regexp -all -inline {net:(\S+)} $srcs] {
      set name [string map {\\[ [ \\] ]} $name]
      dict set names $name 1
      lappend hits [list $inst $name $vbox]
    }
  }
  set violations [regexp -all {violation type:} $text]
  set parsed [regexp -all {srcs: [^\n]*\n\s*bbox = \([-0-9.]+, [-0-9.]+\) - \([-0-9.]+, [-0-9.]+\) on Layer \S+} $text]
  if {$parsed != $violations} {
    utl::error FLW 933 "route_eco: $violations violations in $report_in, but $parsed read"
  }
  puts "route_eco: $violations violations in the router's report, [llength $hits] against a partition,\
    [dict size $names] nets"
  file delete -force $report_out
  if {[llength $hits] == 0} {
    return 0
  }

  # the layers that a partition's obstruction covers, and the edges to guard
  set edges [dict create]
  foreach hit $hits {
    lassign $hit inst name vbox
    set side [route_eco_edge_layers $block [$inst getBBox] $vbox]
    dict set edges "[$inst getName] $side" [list $inst $side]
  }

  set strips {}
  foreach key [dict keys $edges] {
    lassign [dict get $edges $key] inst side
    set box [$inst getBBox]
    set want [expr {$side in {east west} ? "VERTICAL" : "HORIZONTAL"}]
    set blocked {}
    foreach ob [[$inst getMaster] getObstructions] {
      set l [$ob getTechLayer]
      if {$l ne "NULL" && [$l getType] eq "ROUTING" && [$l getDirection] eq $want} {
        lappend blocked $l
      }
    }
    foreach layer [lsort -unique $blocked] {
      set w [$layer getWidth]
      # the spacing that the layer's table gives a wide shape such as the obstruction; a layer
      # whose table gives it no more than the least spacing needs no guard
      set wide [$layer getSpacing [expr {10 * $dbu}] 0]
      if {$wide <= [$layer getSpacing]} {
        continue
      }
      set near [expr {$wide - $w}]
      set far $wide
      # the band that the obstruction and its own spacing take, beside the edge
      set reach [expr {$far + [$layer getSpacing]}]
      switch $side {
        east { set band [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
               set strip_lo [expr {[$box xMax] + $near}]; set strip_hi [expr {[$box xMax] + $far}] }
        west { set band [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
               set strip_lo [expr {[$box xMin] - $far}]; set strip_hi [expr {[$box xMin] - $near}] }
        north { set band [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]
                set strip_lo [expr {[$box yMax] + $near}]; set strip_hi [expr {[$box yMax] + $far}] }
        south { set band [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]
                set strip_lo [expr {[$box yMin] - $far}]; set strip_hi [expr {[$box yMin] - $near}] }
      }
      set taken {}
      set margin [expr {2 * $wide}]
      foreach b [route_eco_occupied $block $band $layer $names] {
        lassign $b bx0 by0 bx1 by1
        if {$side in {east west}} {
          lappend taken [list [expr {$by0 - $margin}] [expr {$by1 + $margin}]]
        } else {
          lappend taken [list [expr {$bx0 - $margin}] [expr {$bx1 + $margin}]]
        }
      }
      if {$side in {east west}} {
        set spans [route_eco_free_spans [$box yMin] [$box yMax] $taken]
      } else {
        set spans [route_eco_free_spans [$box xMin] [$box xMax] $taken]
      }
      set length 0
      foreach span $spans {
        lassign $span a b
        if {$side in {east west}} {
          lappend strips [odb::dbObstruction_create $block $layer $strip_lo $a $strip_hi $b]
        } else {
          lappend strips [odb::dbObstruction_create $block $layer $a $strip_lo $b $strip_hi]
        }
        incr length [expr {$b - $a}]
      }
      puts [format "route_eco: %s %s edge, %s: %d obstructions over %.2f um, %.3f to %.3f um out,\
        %d shapes of other nets in the band" [$inst getName] $side [$layer getName] [llength $spans] \
        [expr {double($length) / $dbu}] [expr {double($near) / $dbu}] [expr {double($far) / $dbu}] \
        [llength $taken]]
    }
  }

  set cleared 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 931 "route_eco: the router's report names $name, which is not in the block"
    }
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 932 "route_eco: $name has no global route guides"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "route_eco: $cleared wires taken, [llength $strips] obstructions"
  if {[info exists ::env(ROUTE_ECO_DRY)] && $::env(ROUTE_ECO_DRY)} {
    return 1
  }

  detailed_route -output_drc $report_out -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1

  foreach obstruction $strips {
    odb::dbObstruction_destroy $obstruction
  }
  return 1
}

route_eco_run $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/5_route_eco_drc.rpt
