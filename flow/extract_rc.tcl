# Parasitics of the routed layout at one RC corner. The maximum and minimum corners scale every
# capacitance by the factor that sign-off uses and leave resistance nominal.
foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $::env(RCX_RULES)
set factor $::env(EXTRACT_CAP_FACTOR)
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $::env(EXTRACT_SPEF)
