# Global routing layers and capacity

# Signals keep to M2..M7 and clocks to M4..M7; M8 and M9 carry power alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity held back on each layer, most on the low layers where pin access and the M2 rails crowd
# the tracks. The placer never sees these numbers, so they shape routing alone.
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
