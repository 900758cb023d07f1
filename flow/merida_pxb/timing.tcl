# timing of the final layout in one mode, at both corners, on its extracted wires
source $::env(LEVEL_SETTINGS)
set design $::env(DESIGN)
set mode $::env(MODE)
set report_dir $::env(STAGE_DIR)/timing
file mkdir $report_dir

read_db $::env(START_DB)
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_LIB)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_FAST_LIB)] { read_liberty -corner fast $lib }
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc constraints/merida_pxb/$mode.sdc
if {[info exists ::env(CONSTRAINTS_HOOK)]} { source $::env(CONSTRAINTS_HOOK) }
set_propagated_clock [all_clocks]

set summary [open $report_dir/$mode.summary w]
foreach corner {slow fast} {
  set setup [worst_slack -max -scene $corner]
  set hold [worst_slack -min -scene $corner]
  set tns [total_negative_slack -max -scene $corner]
  puts $summary [format "%-5s %-5s setup %8.1f tns %10.1f hold %8.1f" $mode $corner $setup $tns $hold]
  report_checks -path_delay max -scene $corner -group_path_count 20 -fields {fanout cap slew} \
    > $report_dir/$mode.$corner.setup.rpt
  report_checks -path_delay min -scene $corner -group_path_count 20 > $report_dir/$mode.$corner.hold.rpt
}
close $summary
report_clock_skew > $report_dir/$mode.skew.rpt
