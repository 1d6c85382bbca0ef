# -----------------------------------------------------------------------------
# pdn.tcl
# Top power grid and PLL supply
# -----------------------------------------------------------------------------

set dbu  [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VDD -inst_pattern {u_part.*} -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
add_global_connection -net VSS -inst_pattern {u_part.*} -pin_pattern {^VSS$}
add_global_connection -net VDDA -inst_pattern {u_pll} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {u_pll} -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Digital grid
# -----------------------------------------------------------------------------

# met4 straps between the macros and met5 straps across everything, fed at
# the die edge. The PLL and its halo get no grid.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Partitions and SRAMs join the met5 straps at their met4 supply pins
define_pdn_grid -name partitions -macro -cells tpg_part -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}
define_pdn_grid -name srams -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

# pdngen keeps its straps out of routing obstructions, so a met5 obstruction
# over the PLL, its halo and the strip to the west edge clears the digital grid
# there. It is removed again once the grid is built, and the PLL supply takes
# its place.
set pll   [$block findInst u_pll]
set halo  [expr {round($::env(PLL_HALO) * $dbu)}]
set box   [$pll getBBox]
set met5  [$tech findLayer met5]
set clear [odb::dbObstruction_create $block $met5 0 [expr {[$box yMin] - $halo}] \
  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]

pdngen
odb::dbObstruction_destroy $clear

# -----------------------------------------------------------------------------
# PLL supply
# -----------------------------------------------------------------------------

# VDDA and VSSA run on met5 from their west-edge pins through the halo, below
# the PLL, and turn north onto the PLL's pins. They never meet the digital grid.
proc box_um {swire layer x0 y0 x1 y1} {
  global dbu
  odb::dbSBox_create $swire $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] STRIPE
}
foreach {net_name type strap_y} {VDDA POWER 9 VSSA GROUND 18} {
  set net [$block findNet $net_name]
  $net setSpecial
  $net setSigType $type

  set pin_box [[$pll findITerm $net_name] getBBox]
  set pin_x0  [expr {double([$pin_box xMin]) / $dbu}]
  set pin_x1  [expr {double([$pin_box xMax]) / $dbu}]
  set pin_y0  [expr {double([$pin_box yMin]) / $dbu}]
  set pin_y1  [expr {double([$pin_box yMax]) / $dbu}]

  set y0 [expr {$pin_y0 - $strap_y}]
  set y1 [expr {$y0 + 6.0}]
  set swire [odb::dbSWire_create $net ROUTED]
  box_um $swire $met5 0 $y0 $pin_x1 $y1
  box_um $swire $met5 $pin_x0 $y0 $pin_x1 $pin_y1

  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $met5 0 [expr {round($y0 * $dbu)}] [expr {round(6.0 * $dbu)}] [expr {round($y1 * $dbu)}]
  $bpin setPlacementStatus FIRM
}
