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

# Junctions between the stacks and the partition row
# Global route counts every track, while the straps, the cell rails and the
# pin access of the RMW engines in these channels leave the detailed router
# less: in tpg_top-route-5 it reached only 40% of met1 and about 88% of the
# strap-free met2 and met4 tracks there, and its violations gathered there
# while global route saw no overflow. Each junction's capacity is cut to what
# the router used, so that global route sees their congestion.
proc macro_box {name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set box   [[$block findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
foreach {sram partition side} {u_ram0/u_sram u_part0 east u_ram6/u_sram u_part3 west} {
  lassign [macro_box $sram] sram_x0 sram_y0 sram_x1 sram_y1
  lassign [macro_box $partition] part_x0 part_y0 part_x1 part_y1
  if {$side eq "east"} {
    set box [list [expr {$sram_x1 + 3}] $part_y0 [expr {$part_x0 - 3}] $sram_y1]
  } else {
    set box [list [expr {$part_x1 + 3}] $part_y0 [expr {$sram_x0 - 3}] $sram_y1]
  }
  foreach {layer adjustment} {met1 0.50 met2 0.30 met3 0.50 met4 0.25} {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
}
