# Routing layers before global route

# Keep clock nets on CLOCK_ROUTING_LAYERS, M4 and up unless the level says
# otherwise. The tree was built and timed with clock wires estimated on M5,
# and on M2 and M3 its leaves read up to twice the resistance, which moves
# skew enough to open hold misses on short scan paths.
set clock_layers M4-$::env(MAX_ROUTING_LAYER)
if {[info exists ::env(CLOCK_ROUTING_LAYERS)]} { set clock_layers $::env(CLOCK_ROUTING_LAYERS) }
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $clock_layers
