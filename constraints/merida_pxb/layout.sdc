# Layout runs on the functional setting with scan_en and test_mode left free, so that the shift
# paths of the scan chains are sized and hold-repaired at the fast clock as well.
set clk_period 740.7
set geometry_budget 330
set rasterizer_budget 300
set link_budget 370
set scan_level 0
source [file join [file dirname [info script]] merida_pxb.sdc]
source [file join [file dirname [info script]] board.sdc]
unset_case_analysis [get_ports {scan_en test_mode}]

# Shift runs at 10 ns, so the scan paths and the test controls get 13 cycles of the fast clock
# for setup, and keep their hold check on the launching edge.
set shift_ends [concat [get_pins -quiet -hierarchical */SI] [get_pins -quiet {u_source*/scan_in[*]}] \
  [get_ports scan_out*]]
set_multicycle_path -setup 13 -to $shift_ends
set_multicycle_path -hold 12 -to $shift_ends
set_multicycle_path -setup 13 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 12 -from [get_ports {scan_en test_mode}]
