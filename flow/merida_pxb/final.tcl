source flow/merida_pxb/open_corners.tcl
source flow/merida_pxb/skew.tcl
read_constraints_on_tree

# The platform gives M8 and M9 no resistance, and the extraction rules' values stand in.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_placement
save_stage final
write_verilog $stage_dir/$design.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
set skew [report_level_skew $stage_dir/levels.rpt [dict create slow $::env(PARTITION_LIB) fast $::env(PARTITION_FAST_LIB)]]
puts [format "skew over both levels: %.1f ps" $skew]
report_clock_skew > $stage_dir/skew.rpt
report_clock_latency >> $stage_dir/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_cell_usage > $stage_dir/cells.rpt
