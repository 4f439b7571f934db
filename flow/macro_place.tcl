source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# MACRO ARRAY
# Each SRAM takes the slot of its slice and half, read from the wrapper's instance name: the
# lower (mirrored) macro of a pair turns its pin edge up to the channel, the upper one down.
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
  set name [$inst getName]
  if {![regexp {^g_slice\\?\[(\d+)\\?\]\.u_slice\.u_(low|high)\.} $name -> slice half]} {
    error "macro_place.tcl: $name names no slice and half"
  }
  set key "$slice $half"
  if {[dict exists $placed $key]} {
    error "macro_place.tcl: $name and [dict get $placed $key] both claim slot $key"
  }
  lassign [dict get $plan_slots $key] x y orient
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  dict set placed $key $name
  puts "macro_place.tcl: $name at $x $y $orient"
}
if {[dict size $placed] != [dict size $plan_slots]} {
  error "macro_place.tcl: placed [dict size $placed] SRAMs of [dict size $plan_slots]"
}

# BACKS OF THE PAIRS
# The strip between two pairs of a column has no pins and no way out but its ends, so it holds no cells.
foreach box $plan_back_gaps {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
}

# CORRIDORS
# The hub and the west strip between the rows of channels carry all wiring from one row of slices to
# the other. Cells there took the vertical tracks that those wires need, and global routing overflowed.
foreach box $plan_corridors {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
}

# MODULE GUIDES
# bse_input stays at the west end of slice 0's channel, beside the corr_ pins and clear of the SRAM
# pin edges. bse_result takes the hub below the corridor and bse_energy the hub above it, so that
# only the slices' own ports cross between the rows. A guide is a fence that other cells keep out of,
# so the sequencer and the band get none: with the sequencer fenced into the hub, slice logic was
# pushed into the other column's channels.
dict for {name guide} $plan_guides {
  lassign $guide modules box
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    foreach module $modules {
      if {[string match "$module.*" [$inst getName]]} {
        $group addInst $inst
      }
    }
  }
  puts "macro_place.tcl: [llength [$group getInsts]] cells of $modules kept in $name"
}

# KEEP-OUT
# The corner belongs to the chip's monitor: no cells, no rows and no wires of ours.
lassign $plan_keepout x0 y0 x1 y1
odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
}

# Rows that reach into the keep-out end at its west edge, so that no rail is drawn there.
set keepout_x [to_dbu $x0]
set keepout_y [to_dbu $y0]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} continue
  set site [$row getSite]
  set name [$row getName]
  lassign [$row getOrigin] row_x row_y
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($keepout_x - $row_x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
  }
}

