# Picture of a placed or routed block, run in the GUI with QT_QPA_PLATFORM=offscreen
read_db $::env(BUILD_DIR)/$::env(IMAGE_STAGE).odb
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Cells, pins and signal wires without the power grid, which would cover them
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# Cells are under a pixel at this scale, so before routing the placement density map shows
# where they are.
if {$::env(IMAGE_STAGE) eq "placed"} {
  gui::set_heatmap Placement GridX 2
  gui::set_heatmap Placement GridY 2
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
exit
