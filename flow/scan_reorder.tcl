# Scan chains in the order of the clock tree's leaves (sourced by cts_post.tcl once the tree is
# built, where a level sets SCAN_REORDER = 1).
#
# scan_stitch.tcl orders each chain by location before the tree exists, so that neighbours on a
# chain often hang on different leaf nets. At the top, the leaves' arrivals spread by about
# 37 ps (one standard deviation, the platform's clock wire model, run 031), and 1,393 shift
# paths into the fill buffer's entries and about 250 others missed hold at the fast corner
# after the tree (trial on run 031's early views), most of them a direct QN to SI wire.
#
# Here every chain keeps its flops, its length and its ends, and is ordered again: the leaf
# nets that its flops hang on are visited in a serpentine over the leaves' centroids, and the
# flops of one leaf in a serpentine over their own places. A link between two flops of one leaf
# sees only the leaf net's own skew; a link between two leaves remains, once for each leaf of
# the chain. Buffers that stood on a link (the placement's repair) are taken out, since each
# link is rewired QN to SI; the repairs after the tree buffer the new links as needed.
# On the tag's tree of run 031 (trial, not part of the tag's flow), 4,912 of its 6,203 links
# joined two leaf nets before and 1,011 after, for 43% more chain wire (19,091 to 27,232 um of
# distance between the linked flops), and the project's shift simulation flushed all four chains.
# On the top's global route of run 032 (trial at the fast corner alone, placement parasitics), its
# four own chains went from 6,057 of 7,722 links between leaf nets to 779, and the hold misses
# at SI pins from 2,501 to 186; the partitions' chains pass through the top untouched.

proc scan_reorder_trace_next {net} {
  # the flop whose SI this net reaches, directly or through buffers that drive nothing else,
  # and those buffers
  set buffers {}
  set seen 0
  while {$seen < 64} {
    incr seen
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list $iterm $buffers]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && [scan_reorder_reaches_si $out 64]} {
          set next $inst
          break
        }
      }
    }
    if {$next eq ""} {
      return [list "" $buffers]
    }
    lappend buffers $next
    set net [[$next findITerm Y] getNet]
  }
  return [list "" $buffers]
}

proc scan_reorder_reaches_si {net depth} {
  if {$depth <= 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
    if {[string match BUF* $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [scan_reorder_reaches_si $out [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# the iterm on a flop's output net that leads, through buffers alone, to the scan_out port
proc scan_reorder_tail_load {port} {
  set net [$port getNet]
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    incr seen
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set input [$driver findITerm A]
    set upper [$input getNet]
    foreach iterm [$upper getITerms] {
      if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        return $input
      }
    }
    set net $upper
  }
  return ""
}

# 1 where the net reaches a hardened block's pin, directly or through buffers
proc scan_reorder_reaches_block {net depth} {
  if {$depth <= 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [scan_reorder_reaches_block $out [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc scan_reorder_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc scan_reorder_serpentine {items band} {
  # items: {object x y}; rows of height band, alternate rows run right to left
  set keyed {}
  foreach item $items {
    lassign $item object x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $object $row $key]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap entry $keyed {lindex $entry 0}]
}

proc scan_reorder {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round(10.0 * $dbu)}]
  set total_links 0
  set total_cross 0
  set total_cross_before 0
  set removed 0
  set own 0
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    # the chain as it stands: head net, flops, buffers on its links
    set flops {}
    set link_buffers {}
    lassign [scan_reorder_trace_next [$in_port getNet]] si head_buffers
    if {$si eq "" && [scan_reorder_reaches_block [$in_port getNet] 64]} {
      # a partition's chain, which the partition orders in its own flow
      puts "scan_reorder: scan_in\[$chain\] goes to a partition"
      continue
    }
    if {$si eq ""} {
      error "scan_reorder: scan_in\[$chain\] reaches no scan flop"
    }
    incr own
    set head_net [$si getNet]
    set seen [dict create]
    while {$si ne ""} {
      set flop [$si getInst]
      if {[dict exists $seen [$flop getName]]} {
        error "scan_reorder: chain $chain loops at [$flop getName]"
      }
      dict set seen [$flop getName] 1
      lappend flops $flop
      set qn [[$flop findITerm QN] getNet]
      if {$qn eq "NULL"} {
        break
      }
      lassign [scan_reorder_trace_next $qn] si buffers
      set link_buffers [concat $link_buffers $buffers]
    }
    set tail_load [scan_reorder_tail_load $out_port]
    if {$tail_load eq ""} {
      error "scan_reorder: scan_out\[$chain\] is not driven through buffers by a scan flop"
    }
    set tail_flop_net [[lindex $flops end] findITerm QN]
    if {[$tail_load getNet] ne [$tail_flop_net getNet]} {
      error "scan_reorder: chain $chain does not end at scan_out\[$chain\]"
    }

    # leaf nets and their flops
    set leaves [dict create]
    foreach flop $flops {
      set clock_net [[$flop findITerm CLK] getNet]
      set key [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
      lassign [$flop getLocation] x y
      dict lappend leaves $key [list $flop $x $y]
    }
    set before 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
      if {[[[lindex $flops $i] findITerm CLK] getNet] ne [[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet]} {
        incr before
      }
    }
    set centroids {}
    dict for {key members} $leaves {
      set sx 0
      set sy 0
      foreach member $members {
        incr sx [lindex $member 1]
        incr sy [lindex $member 2]
      }
      set n [llength $members]
      lappend centroids [list $key [expr {$sx / $n}] [expr {$sy / $n}]]
    }
    set order {}
    foreach key [scan_reorder_serpentine $centroids [expr {2 * $band}]] {
      set order [concat $order [scan_reorder_serpentine [dict get $leaves $key] $band]]
    }
    if {[llength $order] != [llength $flops]} {
      error "scan_reorder: chain $chain lost flops ([llength $order] of [llength $flops])"
    }
    # a synchronizer's first stage never ends a chain
    if {[string match *sync_stage1* [[lindex $order end] getName]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # rewire: head net to the first flop, each QN to the next SI, the last QN to the tail
    set old_nets {}
    foreach flop $order {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        lappend old_nets [[$si getNet] getName]
        $si disconnect
      }
    }
    set feed $head_net
    set position 0
    foreach flop $order {
      [$flop findITerm SI] connect $feed
      set qn [$flop findITerm QN]
      set feed [$qn getNet]
      if {$feed eq "NULL"} {
        set feed [odb::dbNet_create $block "scan_reorder${chain}_$position"]
        $qn connect $feed
      }
      incr position
    }
    lappend old_nets [[$tail_load getNet] getName]
    $tail_load disconnect
    $tail_load connect $feed
    # buffers that stood on the old links and now drive nothing go, nearest the SI first, and
    # nets that the old links left with a driver alone
    foreach buffer [lreverse $link_buffers] {
      set out [[$buffer findITerm Y] getNet]
      if {[scan_reorder_loads $out] > 0 || [llength [$out getBTerms]] > 0} {
        continue
      }
      lappend old_nets [[[$buffer findITerm A] getNet] getName]
      foreach iterm [$out getITerms] {
        $iterm disconnect
      }
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      incr removed
    }
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [scan_reorder_loads $net] > 0} {
        continue
      }
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
    set after 0
    for {set i 1} {$i < [llength $order]} {incr i} {
      if {[[[lindex $order $i] findITerm CLK] getNet] ne [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]} {
        incr after
      }
    }
    incr total_links [expr {[llength $order] - 1}]
    incr total_cross $after
    incr total_cross_before $before
    puts [format "scan_reorder: chain %d, %d flops on %d leaf nets; links between leaf nets %d before, %d after" \
      $chain [llength $order] [dict size $leaves] $before $after]
  }
  if {$own == 0} {
    error "scan_reorder: no chain of this level's own"
  }
  puts "scan_reorder: $own chains, $total_links links, $total_cross_before -> $total_cross between leaf nets, $removed link buffers taken out"
}
