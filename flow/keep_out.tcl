set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $keep_out { expr {round($value * $dbu)} }] x0 y0 x1 y1

# placement and signal routing blockages
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer $keep_out_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
}

# rows that cross the box are cut back to its west edge, so that no tap,
# endcap or filler can land inside
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMax] <= $x0 } {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] origin_x origin_y
  set spacing [$row getSpacing]
  set sites [expr {($x0 - $origin_x) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
  }
}

# rows that cross the slot beside the keep-out, where the floorplan names one, keep their parts
# west and east of it
if { [info exists row_free_slot] } {
  lassign [lmap value $row_free_slot { expr {round($value * $dbu)} }] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMax] <= $x0 || [$box xMin] >= $x1 } {
      continue
    }
    set site [$row getSite]
    lassign [$row getOrigin] origin_x origin_y
    set spacing [$row getSpacing]
    set count [$row getSiteCount]
    set west [expr {($x0 - $origin_x) / $spacing}]
    set east_start [expr {($x1 - $origin_x + $spacing - 1) / $spacing}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if { $west > 0 } {
      odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $west $spacing
    }
    if { $east_start < $count } {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_start * $spacing}] $origin_y \
        $orient HORIZONTAL [expr {$count - $east_start}] $spacing
    }
  }
}
