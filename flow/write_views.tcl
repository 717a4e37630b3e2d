source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# the level's constraints without the driving cell, which write_timing_model would count into every arc
set ::env(TIMING_VIEWS) 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set stage [string index $::env(VIEW_SOURCE) 0]
if { $stage >= 6 } {
  read_spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
} else {
  estimate_parasitics -placement
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# CORNERS names one corner, because with several loaded every view gets the slow clock-to-output
set corner $::env(CORNERS)
write_timing_model $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
# The routed partition occupies every layer up to MAX_ROUTING_LAYER, and its abstract blocks them
# all over its outline. Before routing, M3 and M4 hold no wire yet, so an early view marks each of
# those layers occupied with one obstruction over the core, in this session only, and its
# abstract blocks what the routed partition's will.
if { $stage < 6 } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] ne "ROUTING" } {
      continue
    }
    odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
    if { [$layer getName] eq $::env(MAX_ROUTING_LAYER) } {
      break
    }
  }
}
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
