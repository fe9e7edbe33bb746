# adm_top global routing layers

# The floorplan stage set the stock layers, and this hook sets them again
# before global routing.

# Keep most of the tracks on every layer
# The top's wires cross the partitions only on M7 and in the M6 corridors,
# and with the stock quarter of every layer held back, the crossbar's
# north-south wires overflowed M7 over the pool.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
