source flow/merida_pxb/open_corners.tcl
read_constraints_on_tree

# timing on the extracted wires of the routed top
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/routed.spef
read_spef $stage_dir/routed.spef
report_checks -path_delay max -scene slow -group_path_count 2000 -format end > $stage_dir/setup_before.rpt
report_checks -path_delay min -scene fast -group_path_count 2000 -format end > $stage_dir/hold_before.rpt

# Repairs touch only cells beside the failing paths. The cells that they leave as they were are
# locked through the legalization, so that only new and resized cells move.
remove_fillers
global_route -start_incremental
set before {}
foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
set_dont_touch_geometry_paths 1
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_touch_geometry_paths 0
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
source flow/merida_pxb/clock_leaves.tcl
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental

detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement $filler_cells
global_connect
check_placement

report_cell_usage > $stage_dir/cells.rpt
save_stage eco
