set clock_period 10000
source constraints/pxb_source/clock.sdc

# scan shift: every scan flop takes its chain input (test_mode reaches no cell of the partition)
set_case_analysis 1 [get_ports scan_en]

source constraints/pxb_source/boundary.sdc
source constraints/pxb_source/ports.sdc
