source flow/common/open.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file $rules

# global route, judged before any detailed routing
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_timing_summary $stage_dir/global_summary.rpt
if {[check_antennas -report_file $stage_dir/antenna_global.rpt] > 0} {
  repair_antennas -jumper_only
}

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
source flow/common/leaf_padding.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_summary $stage_dir/repaired_summary.rpt
write_db $stage_dir/${design}_global.odb

set route_layers [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
detailed_route {*}$route_layers -output_drc $stage_dir/drc.rpt

# repair on extracted wires, which routes and extracts again
repair_routed $setup_margin $hold_margin [list -ext_model_file $rules] $route_layers
extract_parasitics -ext_model_file $rules
report_timing_summary $stage_dir/routed_summary.rpt

filler_placement $filler_cells
global_connect
check_placement
puts "route: [wiring_faults] wiring faults"
detailed_route {*}$route_layers -check_only -output_drc $stage_dir/drc_final.rpt

save_stage route
