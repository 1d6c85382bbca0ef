# -----------------------------------------------------------------------------
# pre_grt.tcl
# Top routing layers
# -----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Part of met1 is kept for pin access. With its full capacity counted, 44%
# of the wire went on met1 and the detailed route stopped at 88,133
# violations, two thirds of them met1 shorts in the densest logic. A quarter
# of met1 and a tenth of met2 left 326 overflowing edges at the mouths of the
# stack channels, so met2 keeps its full capacity.
set_global_routing_layer_adjustment met1 0.20
