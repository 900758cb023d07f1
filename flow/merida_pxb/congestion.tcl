source $::env(LEVEL_SETTINGS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $extra_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment M2-M7 0.0
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -allow_congestion

# The heat map is filled only inside the viewer, so the picture is taken there.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
gui::show [join [list \
  {gui::set_heatmap Routing rebuild} \
  {gui::set_display_controls "Heat Maps/Routing Congestion" visible true} \
  {gui::set_display_controls "Nets/*" visible false} \
  [list save_image -area $area -resolution 0.25 $::env(PICTURE)] \
  {gui::hide}] "; "] false
