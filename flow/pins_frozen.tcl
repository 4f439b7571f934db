# FROZEN PINS
# A grade that replaces a released block in the chip's floorplan takes every signal pin exactly where
# the released abstract has it, after the pin placer has run on the same regions and before the
# placement with pins.
set stream [open $::env(BSE_FROZEN_PINS)]
set text [read $stream]
close $stream

set block [ord::get_db_block]
set placed 0
foreach {- name body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1} $text] {
  if {![regexp {USE SIGNAL} $body]} continue
  if {![regexp {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> layer x0 y0 x1 y1]} {
    error "pins_frozen.tcl: no pin shape for $name in $::env(BSE_FROZEN_PINS)"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins_frozen.tcl: the abstract's pin $name is not a port of the design"
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  incr placed
}

set signal_ports [llength [lsearch -all -not -regexp [lmap bterm [$block getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
if {$placed != $signal_ports} {
  error "pins_frozen.tcl: $placed pins placed from the abstract, the design has $signal_ports signal ports"
}
puts "pins_frozen.tcl: $placed pins placed as in $::env(BSE_FROZEN_PINS)"
