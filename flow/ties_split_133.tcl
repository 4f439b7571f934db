# SPLIT SRAM TIES
# One tie cell drives about 150 tied pins of an SRAM along its 784 um pin edge. In the grade's layout
# the farthest pins of one macro read 0.48 ns of slew against the SRAM's 0.38 ns at the fast corner
# (run r31), so each SRAM's tie nets are split in two at the middle of the pin edge, and the placer
# puts each half's tie cell among its own pins.
set block [ord::get_db_block]
set db [ord::get_db]
set tie_pins [dict create sg13g2_tiehi L_HI sg13g2_tielo L_LO]

set split 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $tie_pins $master]} continue
  set net [[$inst findITerm [dict get $tie_pins $master]] getNet]
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm [dict get $tie_pins $master]]]
  if {[llength $loads] < 2 || [llength [$net getBTerms]]} continue
  set owners [lsort -unique [lmap load $loads { [$load getInst] getName }]]
  if {[llength $owners] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue

  set ordered [lsort -real -index 0 [lmap load $loads { list [[[$load getMTerm] getBBox] xMin] $load }]]
  set half [expr {[llength $ordered] / 2}]
  set name "[$inst getName]_east"
  set tie [odb::dbInst_create $block [$db findMaster $master] $name]
  set new_net [odb::dbNet_create $block "${name}_net"]
  [$tie findITerm [dict get $tie_pins $master]] connect $new_net
  $net setDoNotTouch 0
  foreach entry [lrange $ordered $half end] {
    set load [lindex $entry 1]
    $load disconnect
    $load connect $new_net
  }
  $net setDoNotTouch 1
  $new_net setDoNotTouch 1
  incr split
}
if {$split != 16} { error "ties_split_133.tcl: $split SRAM tie nets split, 16 expected (8 SRAMs, two values)" }
puts "ties_split_133.tcl: $split SRAM tie nets split in two at the middle of the pin edge"
