# The picture's router is the open one, run afresh on the global route stage's placement, so
# its map shows where the wiring crowds rather than the layout router's own figures.
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
read_def $::env(DEF)
set_routing_layers -signal $route_signal_layers -clock $clock_layers
global_route -allow_congestion

gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
# In a scripted session the map stays empty until it is rebuilt.
gui::set_heatmap Routing rebuild
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width $::env(PICTURE_WIDTH) -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }] $::env(IMAGE)
exit
