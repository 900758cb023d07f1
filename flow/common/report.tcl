source flow/common/open.tcl
set mode $::env(MODE)
read_spef $::env(SPEF)

foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} > $stage_dir/${mode}_${corner}_setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    > $stage_dir/${mode}_${corner}_hold.rpt
  report_clock_skew -scenes $corner > $stage_dir/${mode}_${corner}_clock.rpt
  report_clock_latency -scenes $corner >> $stage_dir/${mode}_${corner}_clock.rpt
}
report_timing_summary $stage_dir/${mode}_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/${mode}_electrical.rpt
