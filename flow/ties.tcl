# TIE CELLS
# Every tied input of an SRAM shares one tie cell of its value with the other tied inputs of the same
# macro, and every other tied pin or port gets a tie cell of its own. The tie nets are kept whole, so
# that no repair grows a buffer tree behind them. A constant net has no slew, load or fanout limit.
set block [ord::get_db_block]
set db [ord::get_db]

set tie_masters [dict create sg13g2_tiehi high sg13g2_tielo low]
set tie_pins [dict create sg13g2_tiehi L_HI sg13g2_tielo L_LO]

# Gather the loads of every tie cell by their new owner: a macro and value, or the pin alone.
set groups [dict create]
set old_ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $tie_masters $master]} continue
  set value [dict get $tie_masters $master]
  lappend old_ties $inst
  set net [[$inst findITerm [dict get $tie_pins $master]] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} {
      dict lappend groups [list $master [$load getName]] $iterm
    } else {
      dict lappend groups [list $master [$load getName]/[[$iterm getMTerm] getName]] $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    dict lappend groups [list $master [$bterm getName]] $bterm
  }
}

# Take the old ties and their nets away, then give each group its own.
foreach inst $old_ties {
  set net [[$inst findITerm [dict get $tie_pins [[$inst getMaster] getName]]] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] { $iterm disconnect }
    foreach bterm [$net getBTerms] { $bterm disconnect }
    odb::dbNet_destroy $net
  }
}

set count 0
dict for {key loads} $groups {
  lassign $key master owner
  set value [dict get $tie_masters $master]
  set name "tie_${value}_$count"
  set tie [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$tie findITerm [dict get $tie_pins $master]] connect $net
  foreach load $loads {
    $load connect $net
  }
  $net setDoNotTouch 1
  incr count
}
puts "ties.tcl: [llength $old_ties] tie cells replaced by $count, one for each SRAM and value and one for each other tied pin"
