# -----------------------------------------------------------------------------
# congestion_png.tcl
# Routing congestion picture of a global route
# -----------------------------------------------------------------------------

# Run with: QT_QPA_PLATFORM=offscreen CONGESTION_ODB=FILE CONGESTION_PNG=FILE
#   [CONGESTION_DIRECTION=Horizontal] [CONGESTION_AREA="x0 y0 x1 y1"]
#   openroad -no_init -exit congestion_png.tcl
# The records keep it reduced to 32 colors (convert FILE -colors 32 PNG8:FILE).
# The heat map needs the GUI, so the script reads the database and then runs
# itself again inside it.
if {![info exists ::congestion_gui]} {
  set ::congestion_gui 1
  read_db $::env(CONGESTION_ODB)
  gui::show "source [info script]" false
  return
}

set direction All
if {[info exists ::env(CONGESTION_DIRECTION)]} {
  set direction $::env(CONGESTION_DIRECTION)
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_heatmap Routing Direction $direction
gui::set_heatmap Routing ShowLegend 0
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::fit
set area {}
if {[info exists ::env(CONGESTION_AREA)]} {
  set area [list -area $::env(CONGESTION_AREA)]
}
save_image -width 700 {*}$area $::env(CONGESTION_PNG)
gui::hide
