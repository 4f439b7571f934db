# Writes a stage's design as DEF and Verilog for the tools that can't read the router's database.
set stage $::env(EXPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def
write_verilog $::env(RESULTS_DIR)/$stage.v
