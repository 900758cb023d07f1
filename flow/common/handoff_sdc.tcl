# One mode's constraints written out flat, with the port budgets resolved against the final
# clock tree, so that the integrator needs neither this tree of files nor the procedures that they source.
source $::env(LEVEL_SETTINGS)
set design $::env(DESIGN)
set mode $::env(MODE)

read_db $::env(START_DB)
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS) $extra_libs] { read_liberty $lib }
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_DIR)/${design}_$mode.sdc
