# Top layout picture

read_db $::env(TOP_BUILD)/4_place.odb

# Show the cell density, grid hidden
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
set die [[ord::get_db_block] getDieArea]
save_image -width 900 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  $::env(TOP_BUILD)/4_place.png
puts "image: wrote $::env(TOP_BUILD)/4_place.png"
exit
