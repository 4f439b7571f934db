# Clock insertion delay and skew of the built tree, per clock, for the port registers and the SRAMs.
# Run from the project root:
#   openroad -exit scripts/clock_report.tcl  (arguments in the environment)
#   CLOCK_DEF       placed or routed DEF with the clock tree
#   CLOCK_CORNER    slow, fast or typ
#   CLOCK_SDC       constraints (default constraints/func.sdc)
#   CLOCK_SPEF      parasitics (optional; placement estimates without it)
#   CLOCK_REPORT    report file (optional)
#   PLATFORM_DIR    the kit's flow platform
#   SRAM_LIB_DIR    folder of the SRAM views (default the platform's lib folder)
#   CLOCK_ADVANCE_MIN  least SRAM clock advance in ns (optional)
# It exits with 1 when an input is missing, a clock reaches no register, the SRAM clock advance can't be
# measured or it is below CLOCK_ADVANCE_MIN.

proc fail {message} {
  puts "clock_report: FAIL, $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

# INPUTS
set def_file [setting CLOCK_DEF]
set corner [setting CLOCK_CORNER]
set sdc_file [setting CLOCK_SDC constraints/func.sdc]
set platform [setting PLATFORM_DIR]
set sram_dir [setting SRAM_LIB_DIR $platform/lib]
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set corner_names [dict create slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C]
set sram_corners [dict create slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C]
if {![dict exists $corner_names $corner]} { fail "CLOCK_CORNER is '$corner', not slow, fast or typ" }
set libs [list $platform/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib \
  $sram_dir/${sram}_[dict get $sram_corners $corner].lib]
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef]
set spef ""
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} { set spef $::env(CLOCK_SPEF) }
foreach file [concat $def_file $sdc_file $libs $lefs [expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file isfile $file] || [file size $file] == 0} { fail "$file is missing or empty" }
}
set advance_min ""
if {[info exists ::env(CLOCK_ADVANCE_MIN)] && $::env(CLOCK_ADVANCE_MIN) ne ""} {
  set advance_min $::env(CLOCK_ADVANCE_MIN)
  if {![string is double -strict $advance_min]} { fail "CLOCK_ADVANCE_MIN is '$advance_min', not a time in ns" }
}

# DESIGN
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# PORT REGISTERS
# Registers that take a timed input port or drive an output port. Clocks, resets and the static
# scan controls are left out.
set untimed {clk ring_clk rst_n scan_en scan_mode}
set inputs [lmap port [get_ports -filter "direction == input"] {
  expr {[lsearch $untimed [get_full_name $port]] < 0 ? $port : [continue]}
}]
set port_pins {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path startpoint]
}
set port_cells {}
foreach pin $port_pins {
  if {[get_property $pin is_port]} continue
  lappend port_cells [get_full_name [get_cells -of_objects $pin]]
}
set port_cells [lsort -unique $port_cells]

# ARRIVALS
# The rising edge's latency at every register and SRAM clock pin, by clock.
set read_pattern {^g_slice\[\d+\]\.u_slice\.read_field\[}
set report ""
set failed 0
set advances {}
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set registers {}
  set srams {}
  set ports {}
  set readers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $sram} {
      lappend srams $arrival
    } else {
      lappend registers $arrival
      if {[regexp $read_pattern [get_full_name $cell]]} { lappend readers $arrival }
      if {[lsearch -sorted $port_cells [get_full_name $cell]] >= 0} {
        lappend ports $arrival
      }
    }
  }
  if {![llength $registers]} {
    append report "$name: no register is reached\n"
    set failed 1
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set lowest [tcl::mathfunc::min {*}$registers]
  set highest [tcl::mathfunc::max {*}$registers]
  append report [format "%s %s: %d registers, insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns\n" \
    $name $corner [llength $registers] $lowest $highest $mean [expr {$highest - $lowest}]]
  if {[llength $ports]} {
    set offsets [lmap arrival $ports {expr {abs($arrival - $mean)}}]
    append report [format "%s %s: %d port registers, %.3f to %.3f ns, largest offset from the mean %.3f ns\n" \
      $name $corner [llength $ports] [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] \
      [tcl::mathfunc::max {*}$offsets]]
  }
  if {[llength $srams]} {
    append report [format "%s %s: %d SRAMs, insertion delay %.3f to %.3f ns, %.3f ns before the mean\n" \
      $name $corner [llength $srams] [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams] \
      [expr {$mean - [tcl::mathop::+ {*}$srams] / [llength $srams]}]]
  }

  # SRAM CLOCK ADVANCE
  # The read path gains only what the latest SRAM clock pin leads its own read registers by.
  if {[llength $srams] && [llength $readers]} {
    set latest [tcl::mathfunc::max {*}$srams]
    set readers_mean [expr {[tcl::mathop::+ {*}$readers] / [llength $readers]}]
    lappend advances [expr {$readers_mean - $latest}]
    append report [format "%s %s: SRAM clock advance %.3f ns, latest SRAM clock pin %.3f ns, mean of %d read registers %.3f ns\n" \
      $name $corner [lindex $advances end] $latest [llength $readers] $readers_mean]
  }
}

puts -nonewline $report
if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
  set channel [open $::env(CLOCK_REPORT) w]
  puts -nonewline $channel $report
  close $channel
}
if {$failed} { fail "a clock reaches no register" }
if {![llength $advances]} { fail "no clock reaches both the SRAMs and their read registers" }
set advance [tcl::mathfunc::min {*}$advances]
if {$advance_min ne "" && $advance < $advance_min} {
  fail [format "SRAM clock advance %.3f ns at %s is below CLOCK_ADVANCE_MIN %.3f ns" $advance $corner $advance_min]
}
puts "clock_report: PASS"
