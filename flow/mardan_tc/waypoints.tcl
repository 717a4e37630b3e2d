# Each return bundle that crosses the die gets fixed buffers at the corners of
# its planned route (doc/plan.rst, Return wires and track counts), before global
# placement. Without them, placement pulled each crossbar toward the straight
# line from the far banks, repair strung its wire buffers along that line, and
# the crossing nets took the channels between the bank rows, the narrowest
# top-owned room (run 026).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "waypoints: no instance $name"
  }
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

lassign [box_of u_bank0] bank0_x0 bank0_y0 bank0_x1 bank0_y1
lassign [box_of u_bank1] bank1_x0 bank1_y0 bank1_x1 bank1_y1
lassign [box_of u_bank2] bank2_x0 bank2_y0 bank2_x1 bank2_y1
lassign [box_of u_bank3] bank3_x0 bank3_y0 bank3_x1 bank3_y1
lassign [box_of u_tag] tag_x0 tag_y0 tag_x1 tag_y1
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set edge 1.08
set keep_out_x0 [expr {$die_x1 - 25.0}]

# rows by their origin, and the sites already taken by taps
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y $row
}
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# free site-aligned slots in a box, one buffer every 32 sites, room for repair to upsize it
proc slots {x0 y0 x1 y1 count} {
  upvar rows rows taken taken dbu dbu master master
  set width [$master getWidth]
  set found {}
  foreach y [lsort -integer [dict keys $rows]] {
    if {$y < round($y0 * $dbu) || $y + [$master getHeight] > round($y1 * $dbu)} {
      continue
    }
    set row [dict get $rows $y]
    lassign [$row getOrigin] origin_x origin_y
    set site [$row getSpacing]
    # clear of taps for the widest buffer that repair may swap in
    set room [expr {24 * $site}]
    set box [$row getBBox]
    set first [expr {max($origin_x, round($x0 * $dbu))}]
    set first [expr {$origin_x + (($first - $origin_x + $site - 1) / $site) * $site}]
    for {set x $first} {$x + $width <= min([$box xMax], round($x1 * $dbu))} {incr x [expr {32 * $site}]} {
      set clear 1
      if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
          lassign $span a b
          if {$x < $b && $x + $room > $a} {
            set clear 0
          }
        }
      }
      if {$clear} {
        lappend found [list $x $y [$row getOrient]]
      }
    }
  }
  if {[llength $found] < $count} {
    error "waypoints: [llength $found] free slots in {$x0 $y0 $x1 $y1}, $count needed"
  }
  return $found
}

# one fixed buffer on each net of a bundle, driven from the net's current driver side; with
# by_x, nets and slots pair up in the order of x, so that each net runs straight up or down
proc place_stage {nets name box {by_x 0}} {
  upvar block block master master rows rows taken taken dbu dbu created created
  if {[llength [lindex $box 0]] == 3} {
    set spots $box
  } else {
    lassign $box x0 y0 x1 y1
    set spots [slots $x0 $y0 $x1 $y1 [llength $nets]]
  }
  if {$by_x} {
    set spots [lsort -integer -index 0 [lrange [lsort -integer -index 0 $spots] 0 [expr {[llength $nets] - 1}]]]
    set keyed {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend keyed [list [lindex [[$iterm getInst] getLocation] 0] $net]
        }
      }
    }
    set nets [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
  }
  set outputs {}
  set index 0
  foreach net $nets {
    lassign [lindex $spots $index] x y orient
    set inst [odb::dbInst_create $block $master "${name}_$index"]
    set out [odb::dbNet_create $block "${name}_${index}_out"]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $out
      }
    }
    foreach bterm [$net getBTerms] {
      error "waypoints: net [$net getName] reaches a port"
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend created $inst
    dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
    lappend outputs $out
    incr index
  }
  return $outputs
}

# the return data nets of one bank towards one unit, in pin order along the bank's edge
proc bundle {bank port} {
  set inst [[ord::get_db_block] findInst $bank]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match "${port}\\\[*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] != 256} {
    error "waypoints: $bank/$port has [llength $nets] nets, 256 expected"
  }
  return $nets
}

set north [list [expr {$bank0_y1 + 0.54}] [expr {$die_y1 - $edge - 0.54}]]
set south [list [expr {$edge + 0.54}] [expr {$bank2_y0 - 0.54}]]
set side 12.0
set created {}

# bank 1 to unit 0: up the channel east of the tag, west along the north strip
set nets [bundle u_bank1 rq0_data]
set nets [place_stage $nets waypoint_bank1_a [list $tag_x1 {*}[lindex $north 0] $bank1_x0 [lindex $north 1]]]
place_stage $nets waypoint_bank1_b [list $bank0_x0 [lindex $north 0] [expr {$bank0_x0 + $side}] [lindex $north 1]]

# bank 0 to unit 1: up the channel west of the tag, east along the north strip
set nets [bundle u_bank0 rq1_data]
set nets [place_stage $nets waypoint_bank0_a [list $bank0_x1 [lindex $north 0] $tag_x0 [lindex $north 1]]]
place_stage $nets waypoint_bank0_b [list [expr {$bank1_x1 - $side}] [lindex $north 0] $bank1_x1 [lindex $north 1]]

# bank 3 to unit 0: down the channel east of the tag, west along the south margin
set nets [bundle u_bank3 rq0_data]
set nets [place_stage $nets waypoint_bank3_a [list $tag_x1 [lindex $south 0] $bank3_x0 [lindex $south 1]]]
place_stage $nets waypoint_bank3_b [list $bank2_x0 [lindex $south 0] [expr {$bank2_x0 + $side}] [lindex $south 1]]

# bank 2 to unit 1: down the channel west of the tag, east along the south margin to the
# keep-out, straight up over bank 3 on M7 and into the channel between the bank rows, so that
# only the last leg crosses that channel (the first placement of run 026 crossed it twice)
set nets [bundle u_bank2 rq1_data]
set nets [place_stage $nets waypoint_bank2_a [list $bank2_x1 [lindex $south 0] $tag_x0 [lindex $south 1]]]
# The leg over bank 3 has only M7. Filled column by column, the 256 slots took 12 um of the channel's
# width, and the global route sent the rest east through the keep-out and the east strip (664
# overflowed resources there, run 029); dealt out over 60 um, 1,094 remained there, and no gcell
# column over bank 3 carried more than three of the bundle's wires. The slots are dealt out over
# 96 um, one column at a time.
set band [expr {8.0 * $side}]
set free [slots [expr {$keep_out_x0 - 2.0 - $band}] [expr {$bank3_y1 + 0.54}] [expr {$keep_out_x0 - 2.0}] \
  [expr {$bank1_y0 - 0.54}] 256]
set columns [dict create]
foreach spot [lsort -integer -index 1 $free] {
  dict lappend columns [lindex $spot 0] $spot
}
set upper {}
for {set level 0} {[llength $upper] < 256} {incr level} {
  foreach x [lsort -integer [dict keys $columns]] {
    set spot [lindex [dict get $columns $x] $level]
    if {$spot ne "" && [llength $upper] < 256} {
      lappend upper $spot
    }
  }
}
set per_column [dict create]
foreach spot $upper {
  dict incr per_column [lindex $spot 0]
}
set lower {}
foreach spot [slots [expr {$keep_out_x0 - 2.0 - $band}] [lindex $south 0] [expr {$keep_out_x0 - 2.0}] \
    [lindex $south 1] 256] {
  set x [lindex $spot 0]
  if {[dict exists $per_column $x] && [dict get $per_column $x] > 0} {
    lappend lower $spot
    dict incr per_column $x -1
  }
}
set nets [place_stage $nets waypoint_bank2_c $lower 1]
place_stage $nets waypoint_bank2_b $upper 1

# not marked do-not-touch, since repair must still buffer the nets on either side
global_connect
puts "waypoints: [llength $created] fixed buffers on the four crossing return bundles"
