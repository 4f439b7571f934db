set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/post_floorplan.tcl
source $flow_dir/ties_split_133.tcl
