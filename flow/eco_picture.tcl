set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# NEW CELLS
# The area around the ECO's cells, or PICTURE_AREA in microns, with the new cells highlighted and the
# fill hidden.
set prefix [expr {[info exists ::env(PICTURE_PREFIX)] ? $::env(PICTURE_PREFIX) : "eco_"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match $prefix* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
if {[llength $xs] == 0} {
  error "eco_picture: no ECO cell in $::env(PICTURE_DEF)"
}
set margin [expr {15 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
if {[info exists ::env(PICTURE_AREA)]} {
  set area $::env(PICTURE_AREA)
}
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
gui::set_display_controls "Instances/Physical/*" visible false
if {[info exists ::env(PICTURE_NAMES)]} {
  foreach name $::env(PICTURE_NAMES) {
    select -type Inst -name $name -highlight 0
  }
} else {
  select -type Inst -name $prefix* -highlight 0
}
if {[info exists ::env(PICTURE_NETS)]} {
  select -type Net -name $::env(PICTURE_NETS) -highlight 1
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.08}]
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
puts "eco_picture: area $area"
