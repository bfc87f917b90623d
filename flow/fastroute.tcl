# ============================================================================
# fastroute.tcl : routing layers and capacity for global routing
# ============================================================================

# Signals keep M2 to M7, and clock trunks M5 to M7, as the long-life set-up
# generates them. It also gives M8 and M9 the resistance that the kit lacks.
source $::env(LONGLIFE_LAYERS)

set_global_routing_layer_adjustment M2-M7 0.25
