# ===========================================================================
# fastroute.tcl  Global routing layers and capacity
# ===========================================================================
# Sourced at the floorplan and again ahead of global routing.
set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers

# Capacity
# North-south traffic between the lane's pin edges sets the demand, so the
# vertical layers keep more of their tracks. M2 carries the pin access.
set_global_routing_layer_adjustment $signal_layers 0.15
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M5 0.10

# Clock trunks
# The global router applies the clock range only to clock nets without a
# register sink, which are the trunks of the yield rule.
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
