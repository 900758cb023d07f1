# The memory collars are selected inside the partitions, whose views carry that setting.
# At this level BIST runs at speed with scan off.
set clk_period 740.7
set geometry_budget 330
set rasterizer_budget 300
set link_budget 370
set scan_level 0
source [file join [file dirname [info script]] merida_pxb.sdc]
source [file join [file dirname [info script]] board.sdc]

# With scan_en held at 0 the scan data pins are not used. The partitions' timing views cannot tell
# that, and the scan flops' setup check on SI holds whatever the enable. The equivalence proof of
# the routed netlists (make prove-source, prove-top) shows it: with scan_en at 0 they equal the
# RTL, which reads no scan data.
set_false_path -to [get_pins {u_source*/scan_in[*]}]
set_false_path -to [get_pins */SI]
