# One mode a session, since constraints cannot be taken back. Without parasitics the wires
# count zero and the run fails after its report, since such a reading judges no layout.
set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_DIR)
set skew_limit 120.0
set partitions {u_source0 u_source1 u_source2 u_source3 u_source4 u_source5}
file mkdir $out_dir

# cells, corners and libraries
foreach lef $::env(FLAT_LEFS) { read_lef $lef }
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner fast $lib }

# both levels' netlists, with the partitions kept whole for their parasitics
read_verilog $::env(FLAT_SOURCE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier merida_pxb

set parasitics [expr {$::env(FLAT_TOP_SPEF) ne "" && $::env(FLAT_SOURCE_SPEF) ne ""}]
if {$parasitics} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLAT_TOP_SPEF)
    foreach partition $partitions {
      read_spef -corner $corner -path $partition $::env(FLAT_SOURCE_SPEF)
    }
  }
}

# With a built tree the port budgets are set against the registers' mean clock arrival.
set ::clock_tree_built $parasitics
# The layout stages' own reading (the constraints hook) adds margins of its own, 65 ps more than
# the sign-off finds on the partition, so the flat reading stays plain, as the sign-off's is.
read_sdc $::env(FLAT_SDC)

# The collar select is held inside each partition as the partition's own mode files hold it,
# and left free in shift.
set collars {func 1 bist 0}
if {[dict exists $collars $mode]} {
  foreach partition $partitions {
    set_case_analysis [dict get $collars $mode] [get_pins "$partition/u_bist.active\$_SDFF_PP0_/QN"]
  }
}
if {$parasitics} {
  set_propagated_clock [all_clocks]
} else {
  unset_propagated_clock [all_clocks]
}

# figures
set report [open $out_dir/$mode.txt w]
set failed 0
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  puts $report [format "%s %s setup_slack_ps %.1f" $mode $corner $setup]
  puts $report [format "%s %s hold_slack_ps %.1f" $mode $corner $hold]
  if {$setup < 0 || $hold < 0} { incr failed }
}
report_checks -path_delay max -group_path_count 5 > $out_dir/$mode.setup.rpt
report_checks -path_delay min -group_path_count 5 > $out_dir/$mode.hold.rpt

# The worst skew between launching and capturing registers, over every clock and corner, as the
# timing checks see it: uncertainty and derates included. The clock gates' own checks are left out
# of it, since a gate stands ahead of its registers in the tree. This is not the skew limit's figure.
set_disable_timing -from CLK -to ENA [get_lib_cells */ICG*]
foreach check {setup hold} {
  set skew [worst_clock_skew -$check]
  puts $report [format "%s %s_path_skew_ps %.1f" $mode $check $skew]
}
report_clock_skew -setup > $out_dir/$mode.skew.rpt
report_clock_skew -hold >> $out_dir/$mode.skew.rpt

# Clock skew over the hierarchy: the spread of clock arrival over every register and macro clock
# pin of both levels, flat, at each corner, with no uncertainty and no derate added. The latency
# report spans every clock sink; its rise-to-rise section is the one that the registers use.
unset_timing_derate
foreach corner {slow fast} {
  set file $out_dir/$mode.$corner.latency.rpt
  report_clock_latency -corner $corner -digits 2 > $file
  set stream [open $file r]
  set text [read $stream]
  close $stream
  set found 0
  set clock ""
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> name]} { set clock $name }
    if {[regexp {^(rise|fall) -> (rise|fall)} $line section]} continue
    if {$section eq "rise -> rise" && [regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> low high]} {
      set spread [expr {$high - $low}]
      puts $report [format "%s %s %s hierarchy_skew_ps %.1f (arrival %.1f to %.1f ps)" $mode $corner $clock $spread $low $high]
      if {$spread > $skew_limit} { incr failed }
      incr found
    }
  }
  if {$found == 0} {
    puts $report "$mode $corner hierarchy_skew_ps unread"
    incr failed
  }
}
close $report

if {!$parasitics} {
  puts "flat timing: $mode read without parasitics"
  exit 1
}
if {$failed} {
  puts "flat timing: $mode fails ($failed figures beyond their limits)"
  exit 1
}
puts "flat timing: $mode passes"
