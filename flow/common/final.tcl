source flow/common/open.tcl

# the database and DEF go out before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells $filler_cells $stage_dir/$design.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact
write_spef $stage_dir/$design.spef
