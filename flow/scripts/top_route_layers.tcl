set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers

# Global routing of the top, whose logic fills a strip along the partitions' north edges.
# With the partition's adjustments (0.65 on Metal2, 0.5 on Metal3), horizontal demand overflowed
# the strip under the western weight SRAMs by one or two tracks a cell (record top-4); Metal2 and
# Metal3 are given more room here, still keeping some for pin access.
set_global_routing_layer_adjustment $layers 0.15
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
