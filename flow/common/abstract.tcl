# One corner a session: with several corners loaded, every view would take the slow corner's
# clock-to-output and hide hold misses at the top.
source $::env(LEVEL_SETTINGS)
source $::env(LAYOUT_HOOKS)
set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
set corner $::env(VIEW_CORNER)
file mkdir $stage_dir

read_db $::env(START_DB)
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS) $extra_libs] { read_liberty $lib }

# built tree: the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The final database keeps the margins that the stages hold for sign-off, and the top's timing adds
# its own derates to every arc of the views, so the views are written from plain timing.
plain_timing

write_timing_model -library_name ${design}_$corner $stage_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  # a partition's supply pins as pieces, one for each crossing with the top's straps
  if {[info exists supply_pin_pieces] && $supply_pin_pieces} {
    source flow/common/supply_pieces.tcl
    cut_supply_pins $supply_pin_layer
  }
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
}
report_clock_latency > $stage_dir/${corner}_clock.rpt
