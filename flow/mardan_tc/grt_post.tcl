# detailed routing keeps the top's layers, M2 to M7 (see grt_pre.tcl)
set_routing_layers -signal M2-M7 -clock M5-M7
puts "grt_post: routing layers back to M2 to M7, clocks M5 to M7"
