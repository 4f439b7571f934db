source [file join [file dirname [file normalize [info script]]] grt_setup.tcl]

# The grade's first layout with release 1.4's pins ended global routing one Metal3 track over at the
# mouth of slice 3's channel onto the hub, where the column starts, with free tracks left on that
# edge. Metal3 gives the global router a little more of its tracks.
set_global_routing_layer_adjustment Metal3 0.35
source [file join [file dirname [file normalize [info script]]] rc_corners_133.tcl]
