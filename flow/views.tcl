# Timing model of one corner, from that corner's parasitics. With several corners loaded, a model takes
# another corner's clock-to-output, so each corner gets a session of its own.
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The model would hold the clock's source latency, which the chip's own tree replaces.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)

# OCV
# The writer derates the setup and hold checks but leaves the clock-to-output and clock-tree arcs at
# nominal delay. Those arcs are scaled below by the derate of the constraints, which must therefore be
# one factor for each side, over the whole design.
set derate {early 1.0 late 1.0}
set stream [open $::env(VIEW_SDC)]
foreach line [split [read $stream] \n] {
  if {![regexp {^\s*set_timing_derate\s} $line]} continue
  set words [lrange [regexp -all -inline {\S+} $line] 1 end]
  set side [string range [lsearch -inline -regexp $words {^-(early|late)$}] 1 end]
  set rest [lsearch -all -inline -not -regexp $words {^-(early|late|cell_delay|net_delay)$}]
  if {$side eq "" || [llength $rest] != 1 || ![string is double -strict $rest]
      || ([dict get $derate $side] != 1.0 && [dict get $derate $side] != $rest)} {
    error "views: '$line' is no single design-wide derate, which the model's arcs can't take"
  }
  dict set derate $side $rest
}
close $stream

# CLOCK PIN WIRES
# The chip drives a clock pin into the model's lumped pin capacitance, which holds the wire inside the
# block, and then adds that wire's delay again through the arcs. This makes the clock arrive late by up
# to the wire's own delay, so the early clock-to-output arcs are shortened and the setup checks
# lengthened by the wire's late delay from the pin to its farthest load.
proc late_rise {pin clock} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> time]} {
    error "views: no arrival of $clock at [get_full_name $pin]"
  }
  return $time
}
set wire {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach port [get_property $clock sources] {
    set start [late_rise $port $name]
    set delay 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
      set delay [expr {max($delay, [late_rise $load $name] - $start)}]
    }
    dict set wire [get_full_name $port] $delay
  }
}

# ARCS
proc number {value} {
  set text [string trimright [string trimright [format %.5f $value] 0] .]
  if {$text eq "-0"} { return 0 }
  return $text
}

# Scales the values of the named tables in one timing group, then adds the offset.
proc rescale {lines tables factor offset} {
  set table 0
  set values 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*(\w+)\(} $line -> kind] && $kind ne "values"} { set table [expr {$kind in $tables}] }
    if {$table && [string match *values(* $line]} { set values 1 }
    if {$values} {
      set done [string match {*);} $line]
      set parts [split $line \"]
      for {set index 1} {$index < [llength $parts]} {incr index 2} {
        lset parts $index [join [lmap value [split [lindex $parts $index] ,] {
          number [expr {$value * $factor + $offset}]
        }] ,]
      }
      set line [join $parts \"]
      if {$done} { set values 0 }
    }
    lappend out $line
  }
  return $out
}

# The delay tables' values of one timing group. The transition tables are left out, since the writer
# may give an arc's early and late transitions tables of different sizes.
proc delays {lines} {
  set table 0
  set values 0
  set found {}
  foreach line $lines {
    if {[regexp {^\s*(\w+)\(} $line -> kind] && $kind ne "values"} { set table [expr {$kind in {cell_rise cell_fall}}] }
    if {$table && [string match *values(* $line]} { set values 1 }
    if {$values} {
      lappend found {*}[regexp -all -inline {[-0-9.]+} [lindex [split $line \"] 1]]
      if {[string match {*);} $line]} { set values 0 }
    }
  }
  return $found
}

set stream [open $::env(VIEW_LIB)]
set lines [split [read -nonewline $stream] \n]
close $stream
set out {}
set pairs {}
set depth 0
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {!$depth && [regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
    set depth 1
    set group [list $line]
    continue
  }
  if {!$depth} {
    lappend out $line
    if {[regexp {^library\s*\(} $line]} {
      set pins [join [lmap {port delay} $wire { format "%s %s ns" $port [number $delay] }] ", "]
      lappend out "  /* Clock-to-output and clock-tree arcs derated by [number [dict get $derate early]] early and\
          [number [dict get $derate late]] late. Early clock-to-output arcs shortened and setup checks lengthened\
          by the clock pin wire: $pins. */"
    }
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth} continue

  set text [join $group \n]
  regexp {timing_type : (\w+);} $text -> type
  set related [expr {[regexp {related_pin : "([^"]+)";} $text -> name] ? $name : ""}]
  set margin [expr {[dict exists $wire $related] ? [dict get $wire $related] : 0.0}]
  set early [string match *sdf_cond* $text]
  switch $type {
    rising_edge - falling_edge {
      # The writer puts the early times in the groups with an sdf_cond, and each arc has both.
      dict lappend pairs [list $pin $related $type] [expr {$early ? "early" : "late"}] [delays $group]
      if {$early} {
        set group [rescale $group {cell_rise cell_fall} [dict get $derate early] [expr {-$margin}]]
      } else {
        set group [rescale $group {cell_rise cell_fall} [dict get $derate late] 0.0]
      }
    }
    min_clock_tree_path { set group [rescale $group {cell_rise cell_fall} [dict get $derate early] 0.0] }
    max_clock_tree_path { set group [rescale $group {cell_rise cell_fall} [dict get $derate late] 0.0] }
    setup_rising - setup_falling { set group [rescale $group {rise_constraint fall_constraint} 1.0 $margin] }
  }
  lappend out {*}$group
}
dict for {arc sides} $pairs {
  if {[lsort [dict keys $sides]] ne {early late}} { error "views: $arc lacks an early or a late arc" }
  if {[llength [dict get $sides early]] != [llength [dict get $sides late]]} {
    error "views: $arc has delay tables of different sizes early and late"
  }
  foreach early [dict get $sides early] late [dict get $sides late] {
    if {$early > $late} { error "views: $arc has an early time over its late one" }
  }
}
set stream [open $::env(VIEW_LIB) w]
puts $stream [join $out \n]
close $stream

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
