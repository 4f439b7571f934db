# CORRIDOR ROWS
# Once the rows are cut at the macros, the rows inside the corridors go. With no cells there, their
# rails and the stacked vias up to TopMetal1 would only take vertical tracks from the wires that cross.
source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set removed 0
foreach box $plan_corridors {
  lassign [lmap value $box {expr {round($value * $unit)}}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $y0 && [$row_box yMax] <= $y1 && [$row_box xMin] >= $x0 && [$row_box xMax] <= $x1} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
}
puts "corridor_rows.tcl: $removed rows removed from the corridors"
