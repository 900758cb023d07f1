set clk_period 740.7
set geometry_budget 330
set rasterizer_budget 300
set link_budget 370
set scan_level 0
source [file join [file dirname [info script]] merida_pxb.sdc]
source [file join [file dirname [info script]] board.sdc]

# With scan_en held at 0 the scan data pins are not used: the partitions' timing views cannot tell
# that, and the scan flops' setup check on SI holds whatever the enable.
set_false_path -to [get_pins {u_source*/scan_in[*]}]
set_false_path -to [get_pins */SI]
