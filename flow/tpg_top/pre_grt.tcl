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

# Wire parasitics of the slow corner. On the routed database of
# tpg_top-route-8 the global route estimate with the platform's layer values
# gave -0.099 ns setup and 236 slew misses at ss, where the extraction gave
# -1.065 ns and 677. The extraction's wire resistance is 1.87 times the
# platform's on met1 and met2 and 1.48 times on met3 and met4, its
# capacitance 1.12 to 1.25 times on met1 to met4. With the values fitted to
# that extraction the same estimate gives -1.225 ns and 873 slew misses, so
# the repairs from global route on size for the extracted wires. The fast
# corner keeps the platform's values, which were not fitted.
source [file join [file dirname [info script]] wire_rc.tcl]
