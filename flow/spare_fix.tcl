# A fix in metal on a routed design: the planned spares are rewired as the edits say, with no cell
# added, removed or moved and the fill untouched, and the touched nets are routed again. With
# FIX_ROUTE = 0 the stage stops after the edits and reports timing from placement estimates.
set start $::env(FIX_START)
set out $::env(FIX_OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# ROUTED DESIGN
set corner [expr {[info exists ::env(FIX_CORNER)] ? $::env(FIX_CORNER) : "slow"}]
set corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $corners $corner] cell_corner sram_corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $::env(SRAM_LIB_DIR)/$::env(SRAM)_$sram_corner.lib
read_db $start/6_final.odb
# The port budgets of the mode constraints follow the built clock tree.
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(FIX_SDC)] ? $::env(FIX_SDC) : "$start/6_final.sdc"}]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(FLOW_DIR)/grt_setup.tcl

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# The plan writes names without the escapes of the database.
proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "spare_fix: no instance $name"
  }
  return $inst
}
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "spare_fix: no net $name"
  }
  return $net
}

set route [expr {$::env(FIX_ROUTE) != 0}]
if {$route} {
  global_route -start_incremental
}

# EDITS
set touched {}
set connected {}
set counts {net 0 disconnect 0 connect 0}
set stream [open $::env(FIX_EDITS)]
foreach line [split [string trim [read $stream]] "\n"] {
  set words [split $line]
  switch -- [lindex $words 0] {
    net {
      set net [odb::dbNet_create $block [lindex $words 1]]
      $net setSigType SIGNAL
    }
    disconnect {
      set iterm [[find_inst $block [lindex $words 1]] findITerm [lindex $words 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "spare_fix: $line, but the pin is on no net"
      }
      dict set touched [$net getName] $net
      $iterm disconnect
    }
    connect {
      set iterm [[find_inst $block [lindex $words 1]] findITerm [lindex $words 2]]
      if {$iterm eq "NULL"} {
        error "spare_fix: no pin in '$line'"
      }
      if {[$iterm getNet] ne "NULL"} {
        error "spare_fix: $line, but the pin is on [[$iterm getNet] getName]"
      }
      set net [find_net $block [lindex $words 3]]
      # A tie net is kept from repair as dont-touch; it stays so once the pin has joined it.
      set kept [$net isDoNotTouch]
      if {$kept} {
        $net setDoNotTouch 0
      }
      $iterm connect $net
      if {$kept} {
        $net setDoNotTouch 1
      }
      dict set touched [$net getName] $net
      if {[lsearch -exact {D SCD A A1 A2 B B1 S A0} [lindex $words 2]] >= 0} {
        lappend connected [lindex $words 1] [lindex $words 2]
      }
    }
    default {
      error "spare_fix: unreadable edit: $line"
    }
  }
  dict incr counts [lindex $words 0]
}
close $stream
puts "spare_fix: [dict get $counts net] nets created, [dict get $counts disconnect] pins disconnected,\
  [dict get $counts connect] connected, [dict size $touched] nets touched"

# NOTHING ADDED, REMOVED OR MOVED
if {[llength [$block getInsts]] != $cells_before} {
  error "spare_fix: the cell count changed"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne
      [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    error "spare_fix: $name was added, moved or changed"
  }
}

# Every input of a cell that the edits touched must be on a net.
foreach name [dict keys $touched] {
  foreach iterm [[dict get $touched $name] getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      if {[$other isInputSignal] && [$other getNet] eq "NULL"} {
        error "spare_fix: [[$other getInst] getName]/[[$other getMTerm] getName] is on no net"
      }
    }
  }
}

if {!$route} {
  # PLAN TIMING
  # Placement estimates, with the constraints that FIX_SDC names, at the pins that the edits connect.
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  foreach {instance pin} $connected {
    set name "[string map {[ \\[ ] \\]} $instance]/$pin"
    set line "spare_fix: timing $instance/$pin"
    foreach delay {max min} {
      set paths [find_timing_paths -to [get_pins $name] -path_delay $delay]
      append line [expr {[llength $paths] ? [format " %s %.3f" $delay [get_property [lindex $paths 0] slack]] : " $delay -"}]
    }
    set net [get_nets -of_objects [get_pins $name]]
    with_output_to_variable text { report_net -digits 4 $net }
    if {[regexp {Total capacitance: *([0-9.]+)(-([0-9.]+))?} $text - low - high]} {
      append line " net [get_full_name $net] load [expr {$high ne "" ? $high : $low}] pF"
    }
    puts $line
  }
  exit
}

# ROUTING
# Only the touched nets lose their wires; the router reroutes them and may push neighbours aside.
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt -verbose
detailed_route -output_drc $out/eco_drc.rpt -verbose 1

# A diode is a cell of the base layers, so an antenna violation stops the stage.
check_antennas -report_file $out/eco_antenna.rpt
set violations [ant::antenna_violation_count]
puts "spare_fix: $violations antenna violations"
if {$violations > 0} {
  error "spare_fix: $violations antenna violations, which only routing may fix here"
}

# TIMING AFTER THE FIX
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $out/6_1_fill.odb
