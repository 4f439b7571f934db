# RC CORNERS
# Sign-off times the slow corner with 1.12 times the nominal capacitance and the fast corner with 0.88
# times it. The kit's estimate is nominal, which read a 1 mm path of the grade 0.41 ns better than
# sign-off (run r31), so the grade's repairs estimate each corner with sign-off's factor.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $stream] \n]
close $stream
set scaled 0
foreach {corner factor} {slow 1.12 fast 0.88} {
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
    if {[regexp {\-via\s} $arguments]} {
      $command -corner $corner {*}$arguments
      continue
    }
    if {![regexp {^(.*)-capacitance\s+(\S+)(.*)$} $arguments -> before capacitance after]} {
      error "rc_corners_133.tcl: no capacitance in '$line'"
    }
    $command -corner $corner {*}$before -capacitance [expr {$capacitance * $factor}] {*}$after
    incr scaled
  }
}
if {$scaled != 14} { error "rc_corners_133.tcl: $scaled layer and wire figures scaled, 14 expected" }
puts "rc_corners_133.tcl: capacitance x1.12 at slow and x0.88 at fast"
