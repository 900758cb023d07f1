source flow/merida_pxb/open_corners.tcl
read_constraints_on_tree
read_guides $::env(GUIDES)

# ASAP7's technology LEF has no antenna rules, so the check is expected to find nothing.
check_antennas -report_file $stage_dir/antenna_global.rpt
repair_antennas

detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt
filler_placement $filler_cells
global_connect
check_placement

report_cell_usage > $stage_dir/cells.rpt
save_stage route
