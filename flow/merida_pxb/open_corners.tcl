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

# Paths from the geometry ports to the partitions' pins, which the repairs leave alone. The layout
# tool's delay calculation puts up to 35 ps on the last wire into a timing view's pin where the
# sign-off's timing puts 0.1 ps, so these paths are closed by ports.tcl on the sign-off's timing.
proc geometry_paths {} {
  set nets {}
  set buffers {}
  foreach pin [get_pins -quiet {u_source*/geo_*}] {
    if {[get_property $pin direction] ne "input"} continue
    set net [get_nets -of_objects $pin]
    while {$net ne ""} {
      lappend nets $net
      set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
      if {$driver eq ""} break
      set cell [get_cells -of_objects $driver]
      if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} break
      lappend buffers $cell
      set net [get_nets -of_objects [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
    }
  }
  return [list $nets $buffers]
}

proc set_dont_touch_geometry_paths {on} {
  lassign [geometry_paths] nets buffers
  if {$on} {
    set_dont_touch $nets
    set_dont_touch $buffers
  } else {
    unset_dont_touch $nets
    unset_dont_touch $buffers
  }
  puts "geometry paths: [llength $nets] nets and [llength $buffers] buffers [expr {$on ? "held" : "freed"}]"
}
