source $::env(FLOORPLAN_PLAN)

# PIN REGIONS
# Each port group takes the edge and span that the plan gives its prefix.
set block [ord::get_db_block]
set groups [dict create]
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set found 0
  dict for {prefix region} $plan_pins {
    if {[string match "${prefix}*" $name]} {
      dict lappend groups $prefix $name
      set found 1
      break
    }
  }
  if {!$found} { lappend unplaced $name }
}
if {[llength $unplaced]} {
  error "pins.tcl: no region for the ports $unplaced"
}

dict for {prefix names} $groups {
  lassign [dict get $plan_pins $prefix] edge start end
  set_io_pin_constraint -pin_names $names -region $edge:$start-$end
}
