# Spare cells on a routed design: each planned cluster goes into the empty sites nearest its centre,
# with no legalizer run and no existing cell moved, and the tie nets are routed incrementally.
set start $::env(SPARE_START)
set out $::env(SPARE_OUT)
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
set dbu [$block getDbUnitsPerMicron]
set fill_masters {sg13g2_fill_1 sg13g2_fill_2}

# PLAN
set clusters {}
set cluster_cells {}
set nets {}
foreach line [split [string trim [read [open $::env(SPARE_PLAN)]]] "\n"] {
  set words [split $line]
  switch -- [lindex $words 0] {
    cluster {
      lassign $words - name x y fence
      lappend clusters [list $name $x $y $fence]
    }
    cell {
      lassign $words - name master cluster
      dict lappend cluster_cells $cluster [list $name $master]
    }
    net {
      lappend nets [lrange $words 1 end]
    }
    default {
      error "spares: unreadable plan line: $line"
    }
  }
}
puts "spares: [llength $clusters] clusters, [llength $nets] tie nets planned"

# FENCES
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    dict lappend fences [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc fence_of {fences x0 y0 x1 y1} {
  dict for {name boxes} $fences {
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
        if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
          return $name
        }
        return "partly"
      }
    }
  }
  return "-"
}

# FREE SPANS
# A site is free where only fill covers it. Spans are kept by row in bins of 50 um, so that each
# cluster searches only the rows near its centre.
set occupied {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $fill_masters [$master getName]] >= 0} continue
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach obstacle $obstacles {
    if {[$obstacle yMin] < [$box yMax] && [$obstacle yMax] > [$box yMin]} {
      dict lappend occupied [$box yMin] [list [$obstacle xMin] [$obstacle xMax]]
    }
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set spans {}
  set cursor $x0
  set taken [expr {[dict exists $occupied $y0] ? [lsort -integer -index 0 [dict get $occupied $y0]] : {}}]
  foreach span $taken {
    lassign $span sx0 sx1
    if {$sx1 <= $x0 || $sx0 >= [$box xMax]} continue
    if {$sx0 > $cursor} {
      lappend spans [list $cursor $sx0]
    }
    set cursor [expr {max($cursor, $sx1)}]
  }
  if {$cursor < [$box xMax]} {
    lappend spans [list $cursor [$box xMax]]
  }
  lappend rows [list $y0 [$box yMax] [$row getOrient] $site $x0 $spans]
}

# PLACES
# Cells go widest first to the free place nearest the cluster's centre, on the row's site grid and in
# the row's orientation. A cluster inside a fence stays inside it, and one outside every fence stays
# out of them.
set placed {}
set spare_insts {}
set far_most 0
foreach cluster $clusters {
  lassign $cluster name cx cy fence
  set near_rows {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] ry0 ry1
    lappend near_rows [list [expr {abs(($ry0 + $ry1) / 2 - $cy)}] $index]
  }
  set near_rows [lsort -integer -index 0 [lsort -integer -index 1 $near_rows]]
  set by_width {}
  foreach entry [dict get $cluster_cells $name] {
    lassign $entry cell_name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    lappend by_width [list [$master getWidth] $cell_name $master]
  }
  foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $by_width]] {
    lassign $entry width cell_name master
    set height [$master getHeight]
    set best {}
    set best_cost 0
    foreach entry $near_rows {
      lassign $entry dy index
      if {$best ne {} && $dy >= $best_cost} break
      lassign [lindex $rows $index] ry0 ry1 orient site rx0 spans
      if {$ry1 - $ry0 != $height} continue
      for {set span_index 0} {$span_index < [llength $spans]} {incr span_index} {
        lassign [lindex $spans $span_index] sx0 sx1
        set lo [expr {$rx0 + int(ceil(double($sx0 - $rx0) / $site)) * $site}]
        set hi [expr {$rx0 + int(floor(double($sx1 - $width - $rx0) / $site)) * $site}]
        if {$hi < $lo} continue
        set x [expr {$rx0 + int(round(double($cx - $width / 2 - $rx0) / $site)) * $site}]
        set x [expr {min(max($x, $lo), $hi)}]
        set cost [expr {abs($x + $width / 2 - $cx) + $dy}]
        if {$best ne {} && $cost >= $best_cost} continue
        if {[fence_of $fences $x $ry0 [expr {$x + $width}] $ry1] ne $fence} continue
        set best [list $index $span_index $x]
        set best_cost $cost
      }
    }
    if {$best eq {}} {
      error "spares: no free place for $cell_name"
    }
    lassign $best index span_index x
    lassign [lindex $rows $index] ry0 ry1 orient site rx0 spans
    lassign [lindex $spans $span_index] sx0 sx1
    set rest [lreplace $spans $span_index $span_index]
    if {$x + $width < $sx1} {
      set rest [linsert $rest $span_index [list [expr {$x + $width}] $sx1]]
    }
    if {$x > $sx0} {
      set rest [linsert $rest $span_index [list $sx0 $x]]
    }
    lset rows $index 5 $rest
    set far_most [expr {max($far_most, $best_cost)}]
    lappend placed [list $cell_name $master $x $ry0 $orient $name]
  }
}
puts [format "spares: %d cells placed, the farthest %.1f um from its cluster's centre (x plus y)" \
  [llength $placed] [expr {$far_most / double($dbu)}]]

# The incremental session opens before the netlist changes, so that it sees every net they touch.
global_route -start_incremental

# FILL UNDER THE SPARES
# Fill cells under a spare are removed and the gaps around it filled again under a prefix of their own.
set fill_bins {}
set bin [expr {50 * $dbu}]
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} continue
  set box [$inst getBBox]
  dict lappend fill_bins "[expr {[$box xMin] / $bin}],[$box yMin]" $inst
}
set removed 0
foreach entry $placed {
  lassign $entry cell_name master x y orient cluster
  set x1 [expr {$x + [$master getWidth]}]
  for {set bx [expr {$x / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    if {![dict exists $fill_bins "$bx,$y"]} continue
    set keep {}
    foreach fill [dict get $fill_bins "$bx,$y"] {
      set box [$fill getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x} {
        odb::dbInst_destroy $fill
        incr removed
      } else {
        lappend keep $fill
      }
    }
    dict set fill_bins "$bx,$y" $keep
  }
}
puts "spares: $removed fill cells removed under the spares"

# NETLIST
foreach entry $placed {
  lassign $entry cell_name master x y orient cluster
  set inst [odb::dbInst_create $block $master $cell_name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lassign [lindex $clusters [lsearch -index 0 $clusters $cluster]] - - - fence
  if {$fence ne "-"} {
    [$block findGroup $fence] addInst $inst
  }
  lappend spare_insts $inst
}
filler_placement -prefix P13_FILL_ $fill_masters
foreach net_entry $nets {
  set loads [lassign $net_entry net_name driver]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType SIGNAL
  set driver_inst [$block findInst $driver]
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach load $loads {
    set split [string last / $load]
    set iterm [[$block findInst [string range $load 0 [expr {$split - 1}]]] findITerm [string range $load [expr {$split + 1}] end]]
    if {[$iterm getNet] ne "NULL"} {
      error "spares: $load is connected twice"
    }
    $iterm connect $net
  }
}
global_connect
check_placement -verbose

# Every spare input must be on a tie net.
foreach inst $spare_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "spares: [$inst getName]/[[$iterm getMTerm] getName] is not tied"
    }
  }
}

# ROUTING
global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt -verbose
repair_antennas sg13g2_antennanp
detailed_route -output_drc $out/eco_drc.rpt -verbose 1
check_antennas -report_file $out/eco_antenna.rpt

# SPARE LIST
set stream [open $out/spares.txt w]
foreach inst $spare_insts {
  set name [$inst getName]
  regexp {^spare_(c\d+_\d+)_([a-z0-9]+)_\d+$} $name - cluster role
  lassign [$inst getLocation] x y
  puts $stream [format "%s %s %s %s %.3f %.3f %s" $name [[$inst getMaster] getName] $cluster $role \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [dict get {R0 N R180 S MY FN MX FS} [$inst getOrient]]]
}
close $stream

# TIMING AFTER THE ECO
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $out/6_1_fill.odb
