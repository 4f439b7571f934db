# GLOBAL ROUTING CAPACITY
# Share of each layer's tracks held back from the global router. Metal2 takes the cells' pin access
# and the SRAMs' pin stubs, Metal3 the rest of the short wiring, and the upper layers are kept nearly
# whole for the long nets between the channels and the hub. The placer saw a flat 0.3 (flow/fastroute.tcl).
# Metal2 at 0.65 left 3 tracks of overflow at the mouth of the hub's corridor, and 0.45 left 2 at the
# mouth of slice 1's channel onto the hub once the configuration crossing grew. Region adjustments
# over the corridors cut the capacity of the gcells on their edges to a fifth, so neither is used.
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.15
