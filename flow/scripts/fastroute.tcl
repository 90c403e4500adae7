set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers

# Metal2 and Metal3 carry the pin access, so global route leaves them room and
# the detailed router finds fewer conflicts there.
set_global_routing_layer_adjustment $layers 0.15
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
