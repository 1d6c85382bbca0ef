# -----------------------------------------------------------------------------
# placement_png.tcl
# Picture of a placed database
# -----------------------------------------------------------------------------

# Run with: QT_QPA_PLATFORM=offscreen PLACEMENT_ODB=FILE PLACEMENT_PNG=FILE
#   [PLACEMENT_AREA="x0 y0 x1 y1"] openroad -no_init -exit placement_png.tcl
# The picture needs the GUI, so the script reads the database and then runs
# itself again inside it.
if {![info exists ::placement_gui]} {
  set ::placement_gui 1
  read_db $::env(PLACEMENT_ODB)
  gui::show "source [info script]" false
  return
}

# Cells below a pixel are not drawn, so a large die shows the placement
# density heat map beside its macros.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_heatmap Placement ShowLegend 0
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::fit
set area {}
if {[info exists ::env(PLACEMENT_AREA)]} {
  set area [list -area $::env(PLACEMENT_AREA)]
}
save_image -width 900 {*}$area $::env(PLACEMENT_PNG)
gui::hide
