# ============================================================================
# fastroute.tcl
# Global routing layers and capacity
# ============================================================================

set signal_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.3
