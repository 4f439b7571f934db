# SCAN FLOPS
# Every flip-flop becomes its scan twin (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1), with SCE on scan_en.
# Until the chains are stitched, SCD takes the flop's own Q, so that shift holds the flop's value.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_replace.tcl: the design has no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^sg13g2_df\w+$} $name]} continue
  set twin [$db findMaster [regsub {^sg13g2_d} $name sg13g2_sd]]
  if {$twin eq "NULL"} {
    error "scan_replace.tcl: [$inst getName] ($name) has no scan twin"
  }

  # The twin has two pins more, so the flop is rebuilt under its own name with the same nets.
  set instance_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $instance_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }

  [$scan_flop findITerm SCE] connect $scan_enable
  if {![dict exists $nets Q]} {
    set output [odb::dbNet_create $block "${instance_name}_scan_q"]
    [$scan_flop findITerm Q] connect $output
    dict set nets Q $output
  }
  [$scan_flop findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
puts "scan_replace.tcl: $swapped flip-flops swapped for scan flip-flops"

# Every sequential cell left must be a scan flop or the clock gates' own latch.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df|dlh|dll)} $name]} {
    error "scan_replace.tcl: [$inst getName] ($name) is sequential and has no scan twin"
  }
}
