# -----------------------------------------------------------------------------
# pre_grt.tcl
# Top routing layers and capacity
# -----------------------------------------------------------------------------

# met1 and met2 keep tracks for pin access around the SRAMs' and partitions'
# pins, as in the partition. met5 carries the supply straps and long signals.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.20
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
