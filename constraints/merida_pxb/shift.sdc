# Every clk port takes a quarter of the shift period.
set clk_period 10000
set geometry_budget 2500
set rasterizer_budget 2500
set link_budget 2500
set scan_level 1
source [file join [file dirname [info script]] merida_pxb.sdc]
source [file join [file dirname [info script]] board.sdc]
