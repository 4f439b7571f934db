# Functional ECO on a routed design: the edits from flow/eco_cones.py, placement of the new cells with
# every other cell locked, incremental routing, antenna repair and fill.
set start $::env(ECO_START)
set out $::env(ECO_OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# ROUTED DESIGN
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAM_LIB_DIR)/$::env(SRAM)_slow_1p08V_125C.lib
read_db $start/6_final.odb
read_sdc $start/6_final.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(FLOW_DIR)/grt_setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set fill_masters {sg13g2_fill_1 sg13g2_fill_2}
set cells_before [llength [$block getInsts]]

# EDITS
# The incremental session opens before the netlist changes, so that it sees every net they touch.
global_route -start_incremental
source $::env(ECO_EDITS)
puts "eco: [llength $::eco_added] cells added, [expr {$cells_before - [llength [$block getInsts]] + [llength $::eco_added]}] removed, [llength $::eco_emptied] nets emptied"

# PLACEMENT
# With ECO_PLACES, the cone script has chosen start places and holes for the new cells.
if {[info exists ::env(ECO_PLACES)]} {
  source $::env(FLOW_DIR)/eco_place.tcl
} else {
  # START PLACES
  # Each new cell starts at the mean place of the cells that drive its inputs and of those that its
  # output drives, repeated so that cells inside a cone settle between its ends. The other loads of a
  # register that feeds the cone are left out, since they may lie far away.
  proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  set new_names {}
  foreach inst $::eco_added {
    dict set new_names [$inst getName] 1
  }
  set places {}
  foreach inst $::eco_added {
    dict set places [$inst getName] {}
  }
  for {set round 0} {$round < 12} {incr round} {
    foreach inst $::eco_added {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst} continue
          if {[$iterm isInputSignal] && ![$other isOutputSignal]} continue
          set name [$peer getName]
          if {[dict exists $new_names $name]} {
            set place [dict get $places $name]
            if {$place eq {}} continue
          } else {
            set place [inst_center $peer]
          }
          lappend xs [lindex $place 0]
          lappend ys [lindex $place 1]
        }
      }
      if {[llength $xs] == 0} continue
      dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  foreach inst $::eco_added {
    set place [dict get $places [$inst getName]]
    if {$place eq {}} {
      error "eco: [$inst getName] connects to no placed cell"
    }
    $inst setLocation [lindex $place 0] [lindex $place 1]
  }

  # HOLES OF THE OLD CONES
  # Fill covered every free site, so the sites that the removed cells left are the only empty ones near
  # the cones. Each new cell, the widest first, takes the nearest hole that fits it within reach.
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {40 * $dbu}]
  set xs {}
  set ys {}
  foreach inst $::eco_added {
    lassign [inst_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set area [list [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]
  lassign $area ax0 ay0 ax1 ay1

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ay0 || [$box yMin] >= $ay1 || [$box xMax] <= $ax0 || [$box xMin] >= $ax1} continue
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $ax0 || [$box xMin] >= $ax1 || [$box yMax] <= $ay0 || [$box yMin] >= $ay1} continue
    foreach row $rows {
      lassign $row rx0 ry0 rx1 ry1
      if {[$box yMax] <= $ry0 || [$box yMin] >= $ry1} continue
      dict lappend taken $ry0 [list [$box xMin] [$box xMax]]
    }
  }
  set holes {}
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1 orient site
    set lo [expr {$rx0 + int(ceil(double(max($ax0, $rx0) - $rx0) / $site)) * $site}]
    set hi [expr {$rx0 + int(floor(double(min($ax1, $rx1) - $rx0) / $site)) * $site}]
    set cursor $lo
    set spans [expr {[dict exists $taken $ry0] ? [lsort -integer -index 0 [dict get $taken $ry0]] : {}}]
    foreach span $spans {
      lassign $span x0 x1
      if {$x0 > $cursor && $cursor < $hi} {
        lappend holes [list $ry0 $orient $site $cursor [expr {min($x0, $hi)}]]
      }
      set cursor [expr {max($cursor, $x1)}]
    }
    if {$cursor < $hi} {
      lappend holes [list $ry0 $orient $site $cursor $hi]
    }
  }
  puts "eco: [llength $holes] holes in rows near the cones"

  set by_width {}
  foreach inst $::eco_added {
    lappend by_width [list [[$inst getMaster] getWidth] $inst]
  }
  set pending {}
  foreach entry [lsort -integer -decreasing -index 0 $by_width] {
    lassign $entry width inst
    lassign [dict get $places [$inst getName]] px py
    set best -1
    set best_cost 0
    for {set index 0} {$index < [llength $holes]} {incr index} {
      lassign [lindex $holes $index] ry orient site x0 x1
      if {$x1 - $x0 < $width} continue
      set x [expr {min(max($px - $width / 2, $x0), $x1 - $width)}]
      set cost [expr {abs($x + $width / 2 - $px) + abs($ry - $py)}]
      if {$cost <= $reach && ($best < 0 || $cost < $best_cost)} {
        set best $index
        set best_cost $cost
      }
    }
    if {$best < 0} {
      lappend pending $inst
      continue
    }
    lassign [lindex $holes $best] ry orient site x0 x1
    set x [expr {min(max($px - $width / 2, $x0), $x1 - $width)}]
    set x [expr {$x0 + (($x - $x0) / $site) * $site}]
    $inst setOrient $orient
    $inst setLocation $x $ry
    $inst setPlacementStatus PLACED
    set rest [lreplace $holes $best $best]
    if {$x > $x0} {
      lappend rest [list $ry $orient $site $x0 $x]
    }
    if {$x + $width < $x1} {
      lappend rest [list $ry $orient $site [expr {$x + $width}] $x1]
    }
    set holes $rest
  }
  puts "eco: [expr {[llength $::eco_added] - [llength $pending]}] new cells in holes, [llength $pending] left to the placer"

  # ROOM FOR THE OTHERS
  # Fill cells near the start places of the cells that found no hole make way. Those that the new
  # cells do not cover come back under their own names and places afterwards.
  set lifted {}
  if {[llength $pending] > 0} {
    set margin [expr {20 * $dbu}]
    set xs {}
    set ys {}
    foreach inst $pending {
      lassign [dict get $places [$inst getName]] x y
      lappend xs $x
      lappend ys $y
    }
    set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[lsearch -exact $fill_masters $master] < 0} continue
      lassign [$inst getLocation] x y
      if {$x < [lindex $window 0] || $x > [lindex $window 2] || $y < [lindex $window 1] || $y > [lindex $window 3]} continue
      lappend lifted [list [$inst getName] $master $x $y [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
    puts "eco: [llength $lifted] fill cells lifted in window $window"
  }

  # LEGAL PLACES
  # Every other cell is locked, so that only the cells without a hole move.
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
  foreach inst $::eco_added {
    lassign [dict get $places [$inst getName]] x0 y0
    lassign [$inst getLocation] x y
    puts [format "eco: %-28s %-16s start %8.2f %8.2f placed %8.2f %8.2f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [$inst getOrient]]
  }

  # FILL
  proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
  }
  set restored 0
  foreach entry $lifted {
    lassign $entry name master_name x y orient
    set master [$db findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set covered 0
    foreach inst $::eco_added {
      if {[overlaps [$inst getBBox] $x $y $x1 $y1]} {
        set covered 1
        break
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
  filler_placement -prefix ECO_FILL_ $fill_masters
}
global_connect
check_placement -verbose

foreach inst $::eco_added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# ROUTING
# Global routing must end without overflow; detailed routing goes on from the wires that are left.
global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt -verbose
repair_antennas sg13g2_antennanp
detailed_route -output_drc $out/eco_drc.rpt -verbose 1
check_antennas -report_file $out/eco_antenna.rpt

# TIMING AFTER THE ECO
# The slow corner alone, as a first look; sign-off times every corner.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
foreach point [split [string trim [read [open $::env(ECO_CHANGED)]]] "\n"] {
  set pin [expr {[string first / $point] < 0 ? "$point/D" : [string map {/input /GATE} $point]}]
  report_checks -path_delay min_max -to [get_pins $pin] -format full_clock_expanded -digits 3
}

write_db $out/6_1_fill.odb
