# Timing views of the partition from its clock tree stage, one corner a session, for the top's
# tree until the partition's routed views are written. The clock is propagated, so that the views
# carry the partition's insertion delay and the input load of its own root buffer.
set corner $::env(VIEW_CORNER)
file mkdir $::env(STAGE_DIR)

read_db $::env(PARTITION_DB)
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
set clock_period 740.7
read_sdc constraints/pxb_source/views.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

write_timing_model -library_name pxb_source_$corner $::env(STAGE_DIR)/pxb_source_$corner.lib
