# Stages from the clock tree on time the slow and the fast corner together, each with its own
# partition view. The register files have a typical view only, which both corners read.
source $::env(LEVEL_SETTINGS)
source $::env(LAYOUT_HOOKS)
set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(START_DB)
define_corners slow fast
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_LIB)] { read_liberty -corner slow $lib }
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(PARTITION_FAST_LIB)] { read_liberty -corner fast $lib }

read_sdc $::env(LAYOUT_SDC)
if {[info exists ::env(CONSTRAINTS_HOOK)]} { source $::env(CONSTRAINTS_HOOK) }
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $::env(DONT_USE_CELLS)
# The delay cells are freed for hold repair, which needs fewer of them than of buffers.
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

proc save_stage {name} {
  global design stage_dir
  write_db $stage_dir/$design.odb
  write_def $stage_dir/$design.def
  report_design_area > $stage_dir/area.rpt
  puts "$name saved in $stage_dir"
}

# After the tree, the port budgets count from the registers' mean clock arrival, which the
# constraints find only when they are read again with the tree built.
proc read_constraints_on_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(LAYOUT_SDC)
  if {[info exists ::env(CONSTRAINTS_HOOK)]} { source $::env(CONSTRAINTS_HOOK) }
  set_propagated_clock [all_clocks]
}
