source $::env(LEVEL_SETTINGS)
source $::env(LAYOUT_HOOKS)
set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# design, from the netlist or the previous stage's database
if {[info exists ::env(START_DB)]} {
  read_db $::env(START_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $extra_lefs] { read_lef $lef }
}
# CORNERS names the corners of a stage that repairs hold too (slow fast), each with its NAME_LIBS
set corners slow
if {[info exists ::env(CORNERS)]} { set corners $::env(CORNERS) }
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    set libs $::env([string toupper $corner]_LIBS)
    foreach lib [concat $libs $::env(MACRO_LIBS) $extra_libs] { read_liberty -corner $corner $lib }
  }
} else {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $extra_libs] { read_liberty $lib }
}
if {![info exists ::env(START_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $design
}

# Behind the tree, the port budgets count from the registers' mean clock arrival, which the
# constraints look up only once the tree is flagged as built.
proc read_constraints {} {
  read_sdc $::env(LAYOUT_SDC)
  if {[info exists ::env(CONSTRAINTS_HOOK)]} { source $::env(CONSTRAINTS_HOOK) }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} { set ::clock_tree_built 1 }
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(START_DB)]} {
  set_routing_layers -signal $signal_layers -clock $signal_layers
}

proc save_stage {name} {
  global design stage_dir
  write_db $stage_dir/$design.odb
  write_def $stage_dir/$design.def
  report_design_area > $stage_dir/area.rpt
  puts "$name saved in $stage_dir"
}

# worst slack and total negative slack in ps, by corner
proc report_timing_summary {file} {
  set out [open $file w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {side check} {max setup min hold} {
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      puts $out [format "%-5s %-5s worst %8.1f total %10.1f" $corner $check $worst $total]
    }
  }
  close $out
}
