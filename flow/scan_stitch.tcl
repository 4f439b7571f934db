# SCAN CHAINS
# Chains 0 to 7 hold the flops on clk, split by place into eight groups of equal length, and chain 8
# holds the ring's flops on ring_clk. Each group is ordered by nearest neighbour from the end nearest
# the scan pins, scan_in[k] feeds the first flop's SCD, and the last flop's Q drives scan_out[k] in
# place of the tie cell that held the port low.
source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set clock_chains 8

proc clock_source {net} {
  # The port behind a clock net, through clock gates, buffers and inverters.
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc port_net {block name} {
  # The net of a port bit, made if the port has none.
  foreach bterm [$block getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] ne $name} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_net"]
      $bterm connect $net
    }
    return [list $bterm $net]
  }
  error "scan_stitch.tcl: no port $name"
}

proc split_by_place {flops parts} {
  # Recursive halving across the longer side, with counts in proportion to the parts on each side.
  if {$parts == 1} { return [list $flops] }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $flops]
  set first_parts [expr {$parts / 2}]
  set cut [expr {round([llength $flops] * double($first_parts) / $parts)}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
                 [split_by_place [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

proc order_by_neighbour {flops start_x start_y} {
  set left $flops
  set order {}
  set x $start_x
  set y $start_y
  while {[llength $left]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $left {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set flop [lindex $left $best]
    lappend order $flop
    set left [lreplace $left $best $best]
    set x [lindex $flop 1]
    set y [lindex $flop 2]
  }
  return $order
}

# FLOPS BY CLOCK
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $source]} {
    error "scan_stitch.tcl: [$inst getName] is clocked from '$source', neither clk nor ring_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $source [list $inst $x $y]
}

# The chains start at the scan pins on the south edge.
lassign [dict get $plan_pins scan_] edge pins_start pins_end
set unit [$block getDbUnitsPerMicron]
set start_x [expr {round(($pins_start + $pins_end) / 2.0 * $unit)}]
set start_y 0

set chains [lmap group [split_by_place [dict get $domains clk] $clock_chains] {
  order_by_neighbour $group $start_x $start_y
}]
lappend chains [order_by_neighbour [dict get $domains ring_clk] $start_x $start_y]

# A chain must not end on the first stage of a synchronizer, whose output crossings would then
# reach a port. Such a flop trades places with the one before it.
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
set index 0
foreach chain $chains {
  set last [lindex $chain end 0]
  if {[regexp {first_stage|u_reset_sync\.stages\\?\[0\\?\]} [$last getName]]} {
    set chain [concat [lrange $chain 0 end-2] [list [lindex $chain end] [lindex $chain end-1]]]
  }

  # STITCHING
  lassign [port_net $block "scan_in\[$index\]"] in_port previous
  foreach flop $chain {
    set inst [lindex $flop 0]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $output connect $previous
    }
    puts $report "$index [$inst getName]"
  }

  # The tie cell that held scan_out low goes, and the port joins the last flop's output.
  lassign [port_net $block "scan_out\[$index\]"] out_port old_net
  $old_net setDoNotTouch 0
  foreach iterm [$old_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_stitch.tcl: scan_out\[$index\] has a driver that is no tie cell"
    }
    odb::dbInst_destroy $tie
  }
  $out_port disconnect
  odb::dbNet_destroy $old_net
  $out_port connect $previous

  puts "scan_stitch.tcl: chain $index on [expr {$index < $clock_chains ? "clk" : "ring_clk"}], [llength $chain] flops, ends at [[lindex $chain end 0] getName]"
  incr index
}
close $report
