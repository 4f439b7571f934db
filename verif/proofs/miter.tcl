yosys -import

# Two copies of the engine, each cut at its slices, its energy stage and its ring. A cut block's inputs
# become outputs and its outputs become inputs, which the miter shares between the copies, and every
# register is made an output, so that the miter compares every port, every input of a cut block and
# every register of the two copies.
set cells [file join [file dirname [info script]] cells.v]

proc cut_copy {name files} {
  global cells
  design -reset
  read_verilog -lib $cells
  read_slang --keep-hierarchy --top altair_bse {*}$files
  hierarchy -top altair_bse
  blackbox bse_slice* bse_energy* bse_ring*
  flatten

  # Registers without a reset start equal in both copies, so the proof needs their names. Latches and
  # memories would escape the register comparison.
  select -assert-none {*}{altair_bse/t:$dlatch altair_bse/t:$adlatch altair_bse/t:$sr altair_bse/t:$dffsr altair_bse/t:$mem* %u %u %u %u}
  tee -q -o $name.no_reset.txt select -list {*}{altair_bse/t:$dff altair_bse/t:$dffe %u %co:+[Q] altair_bse/w:* %i}

  expose -evert altair_bse/t:bse_slice* altair_bse/t:bse_energy* altair_bse/t:bse_ring*
  expose -dff altair_bse
  hierarchy -top altair_bse -purge_lib
  yosys rename altair_bse $name
  design -stash $name
}

cut_copy gold [regexp -all -inline {\S+} $::env(PROOF_GOLD)]
cut_copy gate [regexp -all -inline {\S+} $::env(PROOF_GATE)]

design -reset
design -copy-from gold gold
design -copy-from gate gate
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
write_rtlil miter.il
write_json miter.json
