# after the detailed route: the bars beside the partitions' edges come off (edge_tracks.tcl)
source $::env(PROJECT_FLOW)/mardan_tc/edge_tracks.tcl
edge_tracks_clear
