source flow/common/open.tcl

set_global_routing_layer_adjustment M2-M7 0.0
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

report_wns > $stage_dir/summary.rpt
report_tns >> $stage_dir/summary.rpt
report_worst_slack -max >> $stage_dir/summary.rpt
report_worst_slack -min >> $stage_dir/summary.rpt
report_checks -path_delay max -group_path_count 10 > $stage_dir/setup.rpt
write_guides $stage_dir/$design.guide

save_stage grt
