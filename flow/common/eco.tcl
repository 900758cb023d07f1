source flow/common/open.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file $rules
set route_layers [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]

remove_fillers
source flow/common/leaf_padding.tcl
extract_parasitics -ext_model_file $rules -exact
report_timing_summary $stage_dir/before_summary.rpt

# Last repairs on the routed design with the sign-off's margins. Each round routes only the nets
# that it touched and is taken back if it ends worse.
repair_routed $eco_setup_margin $eco_hold_margin [list -ext_model_file $rules -exact] $route_layers

# markers and rings of wire that the reroutes left
puts "eco: [finish_routing] markers left"
filler_placement $filler_cells
global_connect
check_placement
puts "eco: [wiring_faults] wiring faults"
detailed_route {*}$route_layers -check_only -output_drc $stage_dir/drc.rpt

extract_parasitics -ext_model_file $rules -exact
report_timing_summary $stage_dir/summary.rpt
save_stage eco
