set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/scan_replace.tcl
source $flow_dir/ties.tcl
