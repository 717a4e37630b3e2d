source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set failures [list]

proc verdict { name passed detail } {
  upvar failures failures
  puts [format "ci: %-6s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if { !$passed } {
    lappend failures $name
  }
}

# constraints read afresh, so that a pattern that matches nothing warns here
puts "ci: sdc begin"
read_sdc $::env(SDC_FILE)
puts "ci: sdc end"

puts "ci: setup begin"
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
puts "ci: setup end"

# macros placed, fixed, inside the core, on the grid, apart and clear of rows
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] {}]
set illegal [list]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [lsearch {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0 } {
    lappend illegal "$name not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal "$name outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend illegal "$name off the grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
         && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax] } {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax]
         && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax] } {
      lappend illegal "$name on row [$row getName]"
      break
    }
  }
}
verdict macros [expr {[llength $illegal] == 0}] \
  "[llength $macros] macros [join [lrange $illegal 0 5] {, }]"

# every supply pin on a supply net, and each supply net one connected grid
set floating [list]
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$term getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      lappend floating "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
verdict "supply pins" [expr {[llength $floating] == 0}] \
  "[llength $floating] unconnected [join [lrange $floating 0 5] {, }]"
# cells are not legal yet, so the grid is checked without their pins
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    verdict "grid [$net getName]" [check_power_grid -net [$net getName] -floorplanning] "check_power_grid"
  }
}

puts "ci: [expr {[llength $failures] ? "FAIL [join $failures]" : "PASS"}]"
