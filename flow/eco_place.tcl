# START PLACES
# Each line names a new cell, hole or start, a place in database units and, for a hole, the row's
# orientation. A start place is the cell's centre.
set dbu [$block getDbUnitsPerMicron]
set pending {}
set starts {}
set in_holes 0
set listed {}
foreach line [split [string trim [read [open $::env(ECO_PLACES)]]] "\n"] {
  lassign $line name kind x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no new cell $name"
  }
  dict set listed $name 1
  set master [$inst getMaster]
  if {$kind eq "hole"} {
    $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr in_holes
    dict set starts $name [list $x $y]
    continue
  }
  set x0 [expr {$x - [$master getWidth] / 2}]
  set y0 [expr {$y - [$master getHeight] / 2}]
  $inst setLocation $x0 $y0
  dict set starts $name [list $x0 $y0]
  lappend pending $inst
}
foreach inst $::eco_added {
  if {![dict exists $listed [$inst getName]]} {
    error "eco: [$inst getName] has no start place"
  }
}
puts "eco: [llength $::eco_added] new cells, $in_holes in holes of the old cones, [llength $pending] left to the placer"

# ROOM FOR THE OTHERS
# Fill cells within a few rows of each start place make way. Bins of 50 um keep the search short on a
# die of half a million cells.
set bin [expr {50 * $dbu}]
set reach_x [expr {25 * $dbu}]
set reach_y [expr {12 * $dbu}]
set windows {}
foreach inst $pending {
  lassign [dict get $starts [$inst getName]] x y
  set window [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
  for {set bx [expr {[lindex $window 0] / $bin}]} {$bx <= [lindex $window 2] / $bin} {incr bx} {
    for {set by [expr {[lindex $window 1] / $bin}]} {$by <= [lindex $window 3] / $bin} {incr by} {
      dict lappend windows "$bx,$by" $window
    }
  }
}
set lifted {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $fill_masters $master] < 0} continue
  lassign [$inst getLocation] x y
  set key "[expr {$x / $bin}],[expr {$y / $bin}]"
  if {![dict exists $windows $key]} continue
  foreach window [dict get $windows $key] {
    lassign $window x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend lifted [list [$inst getName] $master $x $y [$inst getOrient]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "eco: [llength $lifted] fill cells lifted near the start places"

# LEGAL PLACES
# Every other cell is locked, so that only the new cells without a hole move.
set pending_names {}
foreach inst $pending {
  dict set pending_names [$inst getName] 1
}
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $pending_names [$inst getName]]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
set moved_most 0
foreach inst $::eco_added {
  lassign [dict get $starts [$inst getName]] x0 y0
  lassign [$inst getLocation] x y
  set moved [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
  set moved_most [expr {max($moved_most, $moved)}]
  puts [format "eco: %-44s %-16s start %8.2f %8.2f placed %8.2f %8.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [$inst getOrient]]
}
puts [format "eco: the placer moved a new cell at most %.1f um from its start" $moved_most]

# FILL
# Lifted fill cells that no new cell covers come back under their own names; the placer's fill
# closes what is left.
set new_bins {}
foreach inst $::eco_added {
  set box [$inst getBBox]
  dict lappend new_bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $box
}
set restored 0
foreach entry $lifted {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set covered 0
  for {set bx [expr {$x / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $new_bins "$bx,$by"]} continue
      foreach box [dict get $new_bins "$bx,$by"] {
        if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
          set covered 1
        }
      }
    }
  }
  if {$covered} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco: [expr {[llength $lifted] - $restored}] fill cells gave way to new cells, $restored put back"
filler_placement -prefix $::env(ECO_FILL_PREFIX) $fill_masters

# NEW NETS
# The longest new nets after placement, by the span of their pins.
set spans {}
foreach net [$block getNets] {
  if {[string first $::env(ECO_PREFIX) [$net getName]] != 0} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  lappend spans [list $span [$net getName] [llength [$net getITerms]]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $spans] 0 9] {
  puts [format "eco: new net %-48s spans %7.1f um, %d pins" [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]]
}
