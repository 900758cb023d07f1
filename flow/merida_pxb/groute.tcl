source flow/merida_pxb/open_corners.tcl
read_constraints_on_tree

# global route, then repair on its wires
set_global_routing_layer_adjustment M2-M7 0.0
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_report_file $stage_dir/congestion_first.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -scene slow -group_path_count 2000 -format end > $stage_dir/setup_first.rpt
report_checks -path_delay min -scene fast -group_path_count 2000 -format end > $stage_dir/hold_first.rpt

repair_design
set_dont_touch_geometry_paths 1
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_touch_geometry_paths 0
source flow/merida_pxb/clock_leaves.tcl
detailed_placement
check_placement

# the repaired nets are routed again
global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $stage_dir/hold.rpt
report_checks -path_delay max -scene slow -group_path_count 2000 -format end > $stage_dir/setup_ends.rpt
report_checks -path_delay min -scene fast -group_path_count 2000 -format end > $stage_dir/hold_ends.rpt
set summary [open $stage_dir/summary.rpt w]
foreach corner {slow fast} {
  puts $summary [format "%-5s setup %8.1f tns %10.1f hold %8.1f" $corner [worst_slack -max -scene $corner] \
    [total_negative_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_cell_usage > $stage_dir/cells.rpt
write_guides $stage_dir/$design.guide
save_stage groute
