# The timing views of the top leave out the board's drivers and loads, which the integrator gives
# itself. A driving cell would be counted into every arc of the views.
set clk_period 740.7
set geometry_budget 330
set rasterizer_budget 300
set link_budget 370
set scan_level 0
source [file join [file dirname [info script]] merida_pxb.sdc]
# With scan_en held at 0 the scan data pins are not used.
set_false_path -to [get_pins {u_source*/scan_in[*]}]
set_false_path -to [get_pins */SI]
