set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# slow corner only; the cell libraries come first, since the first one sets the units
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SLOW_LIBS) {*}$::env(MACRO_LIBS)
read_lef {*}$::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Every register of the RTL keeps its name and polarity, constant and duplicate ones too,
# so that the register-by-register checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

set parameters {}
foreach parameter $::env(RTL_PARAMETERS) { lappend parameters -parameter $parameter }
read_rtl -top $design -ignore_assertions {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 20 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.txt
write_netlist $out/$design.v
