# Bars beside the partitions' east and west edges on M5 and M6, from the global route to the end
# of the detailed route.
#
# A partition's abstract is one obstruction over its outline on M1 to M6, and the kit's spacing
# table gives such wide metal 72 nm to any M4, M5 or M6 shape. Beside an east or west edge the
# M5 wires of the first two tracks lie 24 and 72 nm from the edge: the first breaks that spacing,
# and a via off the second puts its M4 or M6 landing, which reaches 23 nm along those layers,
# inside it, so a net on that track can leave it only beyond the partition's corners. Nothing
# kept the routers off them: in run 037 the detailed route's violations after its 15th pass
# were all top wires and via stacks at the east edges of banks 1 and 3, and the one that it left
# after 64 passes, waypoint_bank2_b_53_out, ran up bank 1's east edge on the 72 nm track and
# left it by a via whose M4 landing lay 61 nm from the edge. A route ECO of that net within its
# guides left three (run 038): the guide's column holds no third track that is free.
#
# A minimum-width obstruction on M5 from 48 to 72 nm outside each east and west edge, over the
# edge's whole length, bars both tracks (each wire lies within the least spacing of it) and
# leaves the third, 120 nm out, 48 nm from it; being of minimum width, it sets only the least
# spacing itself. With it the route of run 038 fell to 2 violations by its 21st pass, both M6
# wires that end beside bank 1 (one 19 nm inside its east edge, one 53 nm outside its west
# edge), where M6 runs at right angles to the edge and only a wire's end or a via's landing
# meets it; the kit's deck found no judged marker in the GDS around either, so both lie against
# the abstract alone. A minimum-width M6 obstruction from 40 to 72 nm outside each east and west
# edge keeps every M6 end 104 nm from the edge (no pin of a partition is on M6 there): with
# EDGE_BAR_LAYERS = M5 M6 the global route of run 038 had no overflowed resource but setup read
# -373.5 ps before its repair and -194.1 ps after (-297.5 and -177.2 ps with M5 alone), and it
# was not routed in detail, so the flow bars M5 alone.
#
# The partitions' east and west pins are on M4, so no pin loses its access. The top's M5 and M6
# straps stop 0.54 um from the partitions (pdn_top.tcl), and no other wire lies there before the
# global route. North and south edges, whose pins are on M5, are left as they are.

# the barred layers (EDGE_BAR_LAYERS, M5 by default)
if {[info exists ::env(EDGE_BAR_LAYERS)] && [string trim $::env(EDGE_BAR_LAYERS)] ne ""} {
  set ::edge_tracks_layers $::env(EDGE_BAR_LAYERS)
} else {
  set ::edge_tracks_layers {M5}
}

proc edge_tracks_boxes {} {
  # {layer x0 y0 x1 y1} for each barred layer and each east and west edge of each partition
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach name $::edge_tracks_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set w [$layer getWidth]
    set wide [$layer getSpacing [expr {10 * $dbu}] 0]
    if {$wide <= [$layer getSpacing]} {
      utl::error FLW 940 "edge_tracks: $name's spacing table gives wide metal no more than its least spacing"
    }
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      lappend boxes [list $layer [expr {[$box xMax] + $wide - $w}] [$box yMin] \
        [expr {[$box xMax] + $wide}] [$box yMax]]
      lappend boxes [list $layer [expr {[$box xMin] - $wide}] [$box yMin] \
        [expr {[$box xMin] - $wide + $w}] [$box yMax]]
    }
  }
  return $boxes
}

proc edge_tracks_find {} {
  # the bars already in the block, by their boxes
  set block [ord::get_db_block]
  set found [dict create]
  foreach ob [$block getObstructions] {
    set b [$ob getBBox]
    dict set found [list [$b getTechLayer] [$b xMin] [$b yMin] [$b xMax] [$b yMax]] $ob
  }
  set bars {}
  foreach box [edge_tracks_boxes] {
    if {[dict exists $found $box]} {
      lappend bars [dict get $found $box]
    }
  }
  return $bars
}

proc edge_tracks_bar {} {
  set block [ord::get_db_block]
  set boxes [edge_tracks_boxes]
  set have [llength [edge_tracks_find]]
  if {$have == [llength $boxes]} {
    puts "edge_tracks: $have bars on $::edge_tracks_layers beside the partitions' east and west edges, already in place"
    return
  }
  if {$have != 0} {
    utl::error FLW 941 "edge_tracks: $have of [llength $boxes] bars in place"
  }
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
  puts "edge_tracks: [llength $boxes] bars on $::edge_tracks_layers beside the partitions' east and west edges"
}

proc edge_tracks_clear {} {
  set bars [edge_tracks_find]
  foreach ob $bars {
    odb::dbObstruction_destroy $ob
  }
  puts "edge_tracks: [llength $bars] bars removed"
}
