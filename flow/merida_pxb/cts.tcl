source flow/merida_pxb/open_corners.tcl
source flow/merida_pxb/skew.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($units)}]
set spine_low [expr {[[[$block findInst u_source3] getBBox] yMax] / double($units)}]
set spine_high [expr {[[[$block findInst u_source0] getBBox] yMin] / double($units)}]
set spine_middle [expr {($spine_low + $spine_high) / 2.0}]

# trunk
# The clock pin stands on the west edge at the middle of the spine. A chain of buffers carries
# the clock along the spine's centre line to the die's centre, where the tree starts, so that
# the six partitions and the east and west ends of the spine are reached over equal lengths.
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set previous $clock_net
set trunk {}
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
  set x [expr {$stage * $die_width / 2.0 / $trunk_stages}]
  set buffer [odb::dbInst_create $block $trunk_master clk_trunk_buffer_$stage]
  $buffer setLocation [expr {round($x * $units)}] [expr {round($spine_middle * $units)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block clk_trunk_$stage]
  $previous setSigType CLOCK
  [$buffer findITerm Y] connect $previous
  lappend trunk $buffer
}
foreach sink $sinks {
  set inst [$sink getInst]
  set pin [[$sink getMTerm] getName]
  $sink disconnect
  [$inst findITerm $pin] connect $previous
}
detailed_placement
foreach buffer $trunk { $buffer setPlacementStatus FIRM }
foreach buffer $trunk { puts "trunk: [$buffer getName] at [lmap value [$buffer getLocation] { expr {$value / double($units)} }]" }

# The clk tree runs from the centre to the partitions' clk pins and the top's registers, balanced
# against the insertion delay that each partition's view gives. tck gets a tree of its own.
set tck_net [[$block findBTerm tck] getNet]
build_clock_tree $cts_max_slew $cts_max_skew -clk_nets [list [$previous getName] [$tck_net getName]] \
  -root_buf $cts_root_buffer -buf_list $cts_buffers
set_placement_padding -global -left 0 -right 0
source flow/merida_pxb/spread_clock.tcl
detailed_placement

read_constraints_on_tree
estimate_parasitics -placement
report_clock_skew -include_internal_latency > $stage_dir/skew.rpt
report_clock_latency -include_internal_latency >> $stage_dir/skew.rpt
puts [format "skew over both levels before repair: %.1f ps" \
  [report_level_skew $stage_dir/levels_before_repair.rpt [dict create slow $::env(PARTITION_LIB) fast $::env(PARTITION_FAST_LIB)]]]

# repair on the tree
repair_design
set_dont_touch_geometry_paths 1
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_touch_geometry_paths 0
detailed_placement
check_placement

estimate_parasitics -placement
set skew [report_level_skew $stage_dir/levels.rpt [dict create slow $::env(PARTITION_LIB) fast $::env(PARTITION_FAST_LIB)]]
puts [format "skew over both levels: %.1f ps" $skew]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $stage_dir/hold.rpt
foreach corner {slow fast} {
  puts "$corner: setup [worst_slack -max -scene $corner] hold [worst_slack -min -scene $corner]"
}
report_wns > $stage_dir/summary.rpt
report_tns >> $stage_dir/summary.rpt
report_worst_slack -max >> $stage_dir/summary.rpt
report_worst_slack -min >> $stage_dir/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_cell_usage > $stage_dir/cells.rpt

save_stage cts
