# -----------------------------------------------------------------------------
# pre_grt.tcl
# Top routing layers
# -----------------------------------------------------------------------------

# The top routes on met1 to met5 with the layers' full capacity. Reserving
# 15 to 30% of it, as the partition does, raised the global route's overflow
# from 9,748 to 47,612 edges, so no adjustment is set until the congestion
# around the south-west partition is resolved in the floorplan.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
