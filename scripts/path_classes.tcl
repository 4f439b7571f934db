proc fail {message} {
  puts "path_classes: FAIL, $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

proc optional {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

proc need_file {file} {
  if {![file isfile $file] || [file size $file] == 0} { fail "$file is missing or empty" }
}

# INPUTS
set corner [setting CLASS_CORNER]
set sdc_file [setting CLASS_SDC constraints/func.sdc]
set libs [setting CLASS_LIBS]
set def_file [optional CLASS_DEF]
set odb_file [optional CLASS_ODB]
set spef [optional CLASS_SPEF]
set what_if_period [optional CLASS_PERIOD]
set sram_latency [optional CLASS_SRAM_LATENCY]
set clock_tree [setting CLASS_CLOCK_TREE 1]
if {($def_file eq "") == ($odb_file eq "")} { fail "set exactly one of CLASS_DEF and CLASS_ODB" }
if {$clock_tree ni {0 1}} { fail "CLASS_CLOCK_TREE is '$clock_tree', not 0 or 1" }
if {$what_if_period ne "" && (![string is double -strict $what_if_period] || $what_if_period <= 0)} {
  fail "CLASS_PERIOD is '$what_if_period', not a period in ns"
}
if {$sram_latency ne "" && ![string is double -strict $sram_latency]} {
  fail "CLASS_SRAM_LATENCY is '$sram_latency', not a latency in ns"
}
# A pin latency on a built tree would make the clock ideal from that pin on, so it is refused there.
if {$sram_latency ne "" && $clock_tree} { fail "CLASS_SRAM_LATENCY needs CLASS_CLOCK_TREE=0 (ideal clocks)" }
foreach file [concat $sdc_file $libs $def_file $odb_file $spef] { need_file $file }

# DESIGN
if {$def_file ne ""} {
  set lefs [setting CLASS_LEFS]
  foreach lef $lefs { need_file $lef }
  foreach lef $lefs { read_lef $lef }
}
foreach lib $libs { read_liberty $lib }
if {$def_file ne ""} {
  read_def $def_file
} elseif {[catch { read_db $odb_file } message]} {
  fail "cannot read $odb_file: $message"
}

# The SDC places its port budgets at the mean register arrival, so the parasitics go in first.
if {$spef ne ""} {
  read_spef $spef
} else {
  source [setting PLATFORM_DIR]/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built $clock_tree
if {[catch { source $sdc_file } message]} { fail "$sdc_file: $message" }
if {$clock_tree} { set_propagated_clock [all_clocks] }
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set clock [get_clocks -quiet clk]
if {$clock eq ""} { fail "$sdc_file defines no clock clk" }
set period [get_property $clock period]

# INSTANCES
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set srams [get_cells -quiet -filter "ref_name == $sram" *]
if {[llength $srams] != 8} { fail "found [llength $srams] SRAMs, not 8" }
if {$sram_latency ne ""} {
  set_clock_latency $sram_latency [get_pins -of_objects $srams -filter "lib_pin_name == A_CLK"]
}

set groups {
  read_field  {^g_slice\[\d+\]\.u_slice\.read_field\[}
  sum         {^g_slice\[\d+\]\.u_slice\.sum\[}
  peak        {^g_slice\[\d+\]\.u_slice\.peak(_cell)?\[}
  squares     {^(u_energy\.(in_phase_square|quadrature_square|energy)|g_slice\[\d+\]\.u_slice\.slice_energy)\[}
  closing     {^(g_slice\[\d+\]\.u_slice\.(closing_partial|partial)|u_energy\.joined)\[}
  reset_sync  {^u_reset_sync\.stages\[}
}
set registers [all_registers -cells]
set group_of {}
dict for {group pattern} $groups {
  set members [lmap cell $registers { expr {[regexp $pattern [get_full_name $cell]] ? $cell : [continue]} }]
  if {![llength $members]} { fail "no register matches $group ($pattern)" }
  set cells($group) $members
  foreach cell $members { dict set group_of [get_full_name $cell] $group }
}
foreach cell $srams { dict set group_of [get_full_name $cell] sram }

proc sram_pins {patterns} {
  set found {}
  foreach pin [get_pins -of_objects $::srams] {
    set name [get_property $pin lib_pin_name]
    foreach pattern $patterns { if {[string match $pattern $name]} { lappend found $pin; break } }
  }
  if {![llength $found]} { fail "no SRAM pin matches $patterns" }
  return $found
}
set inputs [lmap port [all_inputs] {
  expr {[get_full_name $port] in {clk ring_clk rst_n} ? [continue] : $port}
}]

proc group {cell} {
  set name [get_full_name $cell]
  expr {[dict exists $::group_of $name] ? [dict get $::group_of $name] : ""}
}

# CLASSES
# Each class is searched with its own filter, and a path counts only where classify names that class,
# so that a reset arc or a port path met by the search is left to its own class.
proc classify {end} {
  set role [$end check_role]
  set start [get_property $end startpoint]
  set stop [get_property $end endpoint]
  set launch [get_property $end startpoint_clock]
  set capture [get_property $end endpoint_clock]
  set launch [expr {$launch eq "NULL" || $launch eq "" ? "" : [get_name $launch]}]
  set capture [expr {$capture eq "NULL" || $capture eq "" ? "" : [get_name $capture]}]
  if {$role eq "removal"} { return reset_removal }
  if {[get_full_name $start] eq "rst_n"} { return reset_bound }
  if {$role eq "recovery" && ![get_property $start is_port]} { return reset_recovery }
  if {$launch eq "ring_clk" && $capture eq "clk"} { return ring_crossing }
  if {[get_property $start is_port]} { return input_ports }
  if {[get_property $stop is_port]} { return output_ports }
  set from [group [get_cells -of_objects $start]]
  set to [group [get_cells -of_objects $stop]]
  # The scan data pins stay timed in functional mode, and those paths are left to the rest.
  if {$to ni {"" sram} && [get_property $stop lib_pin_name] ne "D"} { return other }
  if {$from eq "sram" && $to eq "read_field"} { return sram_read }
  if {$to eq "sram"} {
    switch -glob -- [get_property $stop lib_pin_name] {
      A_DIN* { return sram_din }
      A_ADDR* { return sram_addr }
      A_MEN - A_WEN - A_REN { return sram_control }
    }
  }
  switch -- $to {
    sum { return dump_sum }
    peak { return peak_loop }
    squares { return squares }
    closing { return closing_select }
  }
  return other
}

set classes [list \
  sram_read       max [list -from $srams -to $cells(read_field)] \
  sram_din        max [list -to [sram_pins A_DIN*]] \
  sram_addr       max [list -to [sram_pins A_ADDR*]] \
  sram_control    max [list -to [sram_pins {A_MEN A_WEN A_REN}]] \
  dump_sum        max [list -to $cells(sum)] \
  input_ports     max [list -from $inputs] \
  output_ports    max [list -to [all_outputs]] \
  peak_loop       max [list -to $cells(peak)] \
  squares         max [list -to $cells(squares)] \
  closing_select  max [list -to $cells(closing)] \
  ring_crossing   max [list -from [get_clocks ring_clk] -to $clock] \
  reset_bound     max [list -from [get_ports rst_n]] \
  reset_recovery  max [list -from $cells(reset_sync)] \
  reset_removal   min [list -from $cells(reset_sync)] \
  other           max [list -from $registers] \
]

# PERIOD WHAT-IF
# A setup-type check captured by clk loses the whole change of period. That is exact between registers.
# At a port the outside budget stays in ns, so the inside budget shrinks by the same amount. A max_delay
# bound (rst_n, the ring crossing) is taken to follow the period, as the grade's constraints set it.
# Removal and checks captured by ring_clk keep their slack.
proc what_if_slack {end slack} {
  if {$::what_if_period eq "" || [$end check_role] in {removal hold}} { return $slack }
  set capture [get_property $end endpoint_clock]
  if {[$end is_path_delay] || ($capture ni {NULL ""} && [get_name $capture] eq "clk")} {
    return [expr {$slack - ($::period - $::what_if_period)}]
  }
  return $slack
}

# REPORT
# One line a class, as "path_class name=N check=max|min corner=C period=P slack=S failing=F endpoints=E
# start=PIN end=PIN", then with CLASS_PERIOD "what_if_period= what_if_slack= what_if_failing= need=".
# Start and end name the worst path at the SDC's period.
set report ""
set worst_max ""
foreach {name side filter} $classes {
  set ends [find_timing_paths {*}$filter -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  set worst ""
  set what_if_worst ""
  set count 0
  set failing 0
  set what_if_failing 0
  foreach end $ends {
    if {[$end is_unconstrained] || [classify $end] ne $name} continue
    set slack [get_property $end slack]
    set shifted [what_if_slack $end $slack]
    incr count
    if {$slack < 0} { incr failing }
    if {$shifted < 0} { incr what_if_failing }
    if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $end] }
    if {$what_if_worst eq "" || $shifted < $what_if_worst} { set what_if_worst $shifted }
  }
  if {!$count} { fail "class $name matches no path" }
  lassign $worst slack end
  set line [format "path_class name=%s check=%s corner=%s period=%.3f slack=%+.3f failing=%d endpoints=%d start=%s end=%s" \
    $name $side $corner $period $slack $failing $count [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
  if {$what_if_period ne ""} {
    append line [format " what_if_period=%.3f what_if_slack=%+.3f what_if_failing=%d need=%.3f" \
      $what_if_period $what_if_worst $what_if_failing [expr {max(0.0, -$what_if_worst)}]]
  }
  append report $line\n
  if {$side eq "max" && ($worst_max eq "" || $slack < $worst_max)} { set worst_max $slack }
}

# The classes together must hold the design's worst setup-type path.
set design_worst [sta::worst_slack -max]
append report [format "path_class worst corner=%s slack=%+.3f design=%+.3f\n" $corner $worst_max $design_worst]
puts -nonewline $report
set output [optional CLASS_REPORT]
if {$output ne ""} {
  set channel [open $output w]
  puts -nonewline $channel $report
  close $channel
}
if {abs($worst_max - $design_worst) > 1e-6} { fail "the classes' worst slack differs from the design's" }
puts "path_classes: PASS"
