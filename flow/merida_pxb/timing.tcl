# Timing of the final layout in one mode at one corner, on its extracted wires. It runs in the open
# timing engine, as the sign-off does, because the layout tool's delay calculation is off by up
# to 35 ps on the wires into the partitions' pins.
set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(STAGE_DIR)/timing
file mkdir $report_dir

foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS) $::env(CORNER_PARTITION_LIB)] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design merida_pxb
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc constraints/merida_pxb/$mode.sdc
set_propagated_clock [all_clocks]

set summary [open $report_dir/$mode.$corner.summary w]
puts $summary [format "%-5s %-5s setup %8.1f tns %10.1f hold %8.1f" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
close $summary
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} > $report_dir/$mode.$corner.setup.rpt
report_checks -path_delay min -group_path_count 20 > $report_dir/$mode.$corner.hold.rpt
report_clock_skew > $report_dir/$mode.$corner.skew.rpt
