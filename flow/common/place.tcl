source flow/common/open.tcl

# a first placement for the scan order, without timing
global_placement -density $place_density
source flow/common/scan_stitch.tcl

buffer_ports
global_placement -density $place_density -timing_driven -incremental

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 > $stage_dir/hold.rpt
report_wns > $stage_dir/summary.rpt
report_tns >> $stage_dir/summary.rpt
report_worst_slack -min >> $stage_dir/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_cell_usage > $stage_dir/cells.rpt

save_stage place
