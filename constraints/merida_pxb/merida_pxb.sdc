# Shared by the three modes. The mode file sets clk_period, the port budgets in ps and
# the levels held on scan_en and test_mode, then sources this file.
source /opt/signoff/sdc.tcl

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 25 [get_clocks {clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk tck}]

# mode selection
# scan_en and test_mode are static within a mode, and each mode times only its own setting.
set_case_analysis $scan_level [get_ports scan_en]
set_case_analysis $scan_level [get_ports test_mode]

# port budgets
set clk_inputs {scan_en test_mode scan_in* die_id*}
set clk_outputs {scan_out* err}

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 [get_ports {geo*_valid geo*_data* geo*_par* geo*_kind* geo*_kpar}]
set_input_delay {*}$outside -max $geometry_budget [get_ports {geo*_valid geo*_data* geo*_par* geo*_kind* geo*_kpar}]
set_output_delay {*}$outside -min 0 [get_ports geo*_ready]
set_output_delay {*}$outside -max $geometry_budget [get_ports geo*_ready]
set_input_delay {*}$outside -min 0 [get_ports ras*_credit]
set_input_delay {*}$outside -max $rasterizer_budget [get_ports ras*_credit]
set_output_delay {*}$outside -min 0 [get_ports {ras*_valid ras*_flit* ras*_par* ras*_src* ras*_spar ras*_perr}]
set_output_delay {*}$outside -max $rasterizer_budget [get_ports {ras*_valid ras*_flit* ras*_par* ras*_src* ras*_spar ras*_perr}]
set_input_delay {*}$outside -min 0 [get_ports lnk*_credit]
set_input_delay {*}$outside -max $link_budget [get_ports lnk*_credit]
set_output_delay {*}$outside -min 0 [get_ports {lnk*_valid lnk*_flit* lnk*_par* lnk*_src* lnk*_owner* lnk*_spar lnk*_perr}]
set_output_delay {*}$outside -max $link_budget [get_ports {lnk*_valid lnk*_flit* lnk*_par* lnk*_src* lnk*_owner* lnk*_spar lnk*_perr}]
set_input_delay {*}$outside -min 0 [get_ports $clk_inputs]
set_input_delay {*}$outside -max [expr {0.25 * $clk_period}] [get_ports $clk_inputs]
# die_id is a strap that holds its value from power-up, so its paths to the six partitions
# get two cycles and keep their hold check on the launching edge.
set_multicycle_path -setup 2 -from [get_ports die_id*]
set_multicycle_path -hold 1 -from [get_ports die_id*]
set_output_delay {*}$outside -min 0 [get_ports $clk_outputs]
set_output_delay {*}$outside -max [expr {0.25 * $clk_period}] [get_ports $clk_outputs]

set tap_side [at_mean_arrival tck]
set_input_delay {*}$tap_side -min 0 [get_ports {tms tdi}]
set_input_delay {*}$tap_side -max 10000 [get_ports {tms tdi}]
set_output_delay {*}$tap_side -min 0 [get_ports tdo]
set_output_delay {*}$tap_side -max 10000 [get_ports tdo]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register files have a typical view only, so they get twice the margin. They stand
# inside the partitions, and only a flat read of the top finds them here.
set typical_only [get_lib_cells -quiet {*/fakeregfile_*}]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# clk and tck crossings
# rst_n and trst_n are asynchronous pins with no hold check. rst_n is bounded to the first stage
# of its synchronizer. trst_n clears both stages of its own at once and is bounded to their reset
# pins, and the stages' release is timed in tck to every register of the port.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {*u_reset_tree.u_sync.stage1_q*/D}]
set_false_path -hold -from [get_ports rst_n] -to [get_pins {*u_reset_tree.u_sync.stage1_q*/D}]
set_max_delay 740.7 -ignore_clock_latency -from [get_ports trst_n] -to [get_pins {*u_tap.trst_stage*_q*/RESETN}]
set_false_path -hold -from [get_ports trst_n] -to [get_pins {*u_tap.trst_stage*_q*/RESETN}]

# The BIST run level enters clk through its synchronizer. The bound keeps the wire short
# enough that both stages settle within a clk cycle, and hold does not apply across clocks.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks tck] -to [get_pins {*u_bist_control.u_run_sync.stage1_q*/D}]
set_false_path -hold -from [get_clocks tck] -to [get_pins {*u_bist_control.u_run_sync.stage1_q*/D}]

# BIST results and error bits enter tck through their synchronizers, bounded as above.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {*u_bist_control.u_result_sync.stage1_q*/D *u_error_status.u_status_sync.stage1_q*/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {*u_bist_control.u_result_sync.stage1_q*/D *u_error_status.u_status_sync.stage1_q*/D}]
