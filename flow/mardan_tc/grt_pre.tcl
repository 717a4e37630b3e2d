# The partitions obstruct M1 to M6 and the top routes to M7. With M7 at the top of its range,
# the global router took M7 over the partitions as shut in between an obstructed layer and the
# end of the range and gave it no capacity, so no net could cross a partition (253,642
# overflowed resources after two iterations, run 022). M8 joins the global router's range with no
# capacity of its own, which leaves M7 open over the partitions; grt_post.tcl restores M7 as the
# top layer before detailed routing.
# Clock nets keep to M5 and above, where the tree was estimated (cts_pre.tcl): on M2 to M8 the
# router took the root nets 300 um along M2 and M3, which gave single wires 300 to 520 ps of
# delay and a partition's clock pin 1.7 ns of slew (run 026).
set_routing_layers -signal M2-M8 -clock M5-M8
# M2 and M3 keep a quarter of their tracks for the cells' pins; M4 to M7 carry the long bundles,
# which have no pins between their buffers, and keep a tenth. At 0.25 throughout, the east half
# of the channel between the bank rows, planned at 79% of its M4 and M6 tracks, had 75% of them
# to offer (run 029).
# M7 keeps none: it holds no cell pins, and its wires over the partitions end only on vias. On
# early views a trial global route with a tenth kept on M7 left 1,785 overflowed resources, and
# none with M7 whole (run 029).
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.10
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0
puts "grt_pre: global routing over M2 to M8, M8 without capacity"

# the M5 tracks beside the partitions' east and west edges are barred until the detailed route
# has ended (edge_tracks.tcl, drt_post.tcl)
source $::env(PROJECT_FLOW)/mardan_tc/edge_tracks.tcl
edge_tracks_bar

# While congestion remains, the global router takes the tree's non-default rules off one net
# per round and routes again, ten iterations a round: at the top that loop did not end. The
# rules (double spacing on the tree's root nets) are taken off here.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "grt_pre: non-default rules taken off $cleared clock nets"

# buffers beside the tag that drive a net across it go to the corridors above and below it
# (corridor_buffers.tcl): at ten iterations this halved the overflow, 33,822 to 16,145 (run 025)
source $::env(PROJECT_FLOW)/mardan_tc/corridor_buffers.tcl
corridor_buffers
source $::env(PROJECT_FLOW)/mardan_tc/tag_crossings.tcl
tag_crossings signal
detailed_placement
