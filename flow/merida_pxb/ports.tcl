source flow/merida_pxb/open_corners.tcl
read_constraints_on_tree

# slack at the geometry pins in the sign-off's timing, one corner a session
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/before.spef
write_verilog $stage_dir/before.v
set ::env(PORT_NETLIST) $stage_dir/before.v
set ::env(PORT_SPEF) $stage_dir/before.spef
foreach {corner libs partition_lib} [list slow $::env(SLOW_LIBS) $::env(PARTITION_LIB) fast $::env(FAST_LIBS) $::env(PARTITION_FAST_LIB)] {
  set ::env(PORT_LIBS) $libs
  set ::env(PORT_PARTITION_LIB) $partition_lib
  set ::env(PORT_SLACK) $stage_dir/slack_$corner.txt
  exec $::env(STA) -no_init -exit flow/merida_pxb/port_slack.tcl > $stage_dir/slack_$corner.log 2>@1
}
proc read_slack {file column} {
  set slack [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} { dict set slack [lindex $line 0] [lindex $line $column] }
  close $stream
  if {![dict size $slack]} { error "no slack read from $file" }
  return $slack
}
set setup [read_slack $stage_dir/slack_slow.txt 1]
set hold [read_slack $stage_dir/slack_fast.txt 2]

# delay cells ahead of the port buffers
# Each pin short of hold at FF gets the smallest delay cell that covers it with the margin, if
# its setup slack at SS still keeps the margin after the cell's delay there. Delays in ps are the
# cells' own at a light load, FF and SS.
set delay_cells {
  HB1xp67_ASAP7_75t_R 14 30
  HB2xp67_ASAP7_75t_R 22 47
  HB3xp67_ASAP7_75t_R 31 66
  HB4xp67_ASAP7_75t_R 40 85
}
remove_fillers
global_route -start_incremental
set before {}
foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
set report [open $stage_dir/ports.rpt w]
set inserted 0
set short 0
dict for {name hold_slack} $hold {
  if {$hold_slack >= $eco_hold_margin} continue
  set setup_slack [dict get $setup $name]
  set chosen ""
  foreach {cell fast slow} $delay_cells {
    if {$setup_slack - $slow < $eco_setup_margin} break
    set chosen $cell
    if {$hold_slack + $fast >= $eco_hold_margin} break
  }
  if {$chosen eq ""} {
    puts $report [format "%-28s hold %6.2f setup %6.2f  no room" $name $hold_slack $setup_slack]
    incr short
    continue
  }
  set pin [get_pins $name]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set buffer [get_cells -of_objects $driver]
  set input [lindex [get_pins -of_objects $buffer -filter "direction == input"] 0]
  set label port_hold_[string map {/ _ [ _ ] _} $name]
  insert_buffer -buffer_cell $chosen -load_pins [list $input] -buffer_name $label -net_name $label
  puts $report [format "%-28s hold %6.2f setup %6.2f  %s" $name $hold_slack $setup_slack $chosen]
  incr inserted
}
close $report
puts "ports: $inserted delay cells inserted, $short pins without room"
# a geometry pin that misses hold at FF and has no room for a delay cell stops the stage
if {$short} { error "ports: $short geometry pins miss the hold margin at FF with no room for a delay cell, see ports.rpt" }

# only the new cells move
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
source flow/merida_pxb/clock_leaves.tcl
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental

detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement $filler_cells
global_connect
check_placement
save_stage ports
