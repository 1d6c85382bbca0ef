# -----------------------------------------------------------------------------
# pre_grt.tcl
# Partition routing layers and capacity
# -----------------------------------------------------------------------------

# met1 carries the rails and most pin access, so global route keeps almost
# half of its tracks free and moves horizontal wiring up to met3. With 0.30 on
# met1 the detailed router was left with 7,153 violations, mostly met1
# shorts, after three iterations. With 0.60 on met1 and 0.45 on met2,
# global route overflowed for more than 20 iterations. These are set here and
# not before placement, because the placer reads them too.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
