# The waypoint buffers of run 026 drove nets of their own instance names, which a netlist cannot
# hold (a cell and a wire of one name); waypoints.tcl now names them with _out. This renames
# those nets on that run's filled database, with no change of geometry.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[string match waypoint_* $name] && [[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename "${name}_out"
    incr renamed
  }
}
puts "rename_waypoint_nets: $renamed nets"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
