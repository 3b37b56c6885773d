# ---------------------------------------------------------------------------
# congestion_picture.tcl    Picture of the global route's crowded places
# ---------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The router's congestion report is in the detailed router's marker format,
# one marker for each gcell edge over its capacity.
set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(REPORT_FILE)]
puts "congestion markers: [$category getMarkerCount]"

set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/*" visible true
  gui::select_marker_category congestion
  save_image -resolution 0.5 $::env(IMAGE_FILE)
}
gui::show $view false
