source $::env(LEVEL_SETTINGS)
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
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $extra_libs] { read_liberty $lib }
if {![info exists ::env(START_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $design
}

read_sdc $::env(LAYOUT_SDC)
if {[info exists ::env(CONSTRAINTS_HOOK)]} { source $::env(CONSTRAINTS_HOOK) }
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
