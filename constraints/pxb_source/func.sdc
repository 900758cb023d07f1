set clock_period 740.7
source constraints/pxb_source/clock.sdc

# functional use: the scan flops take their data inputs (test_mode reaches no cell of the partition)
set_case_analysis 0 [get_ports scan_en]
# The collar select (the BIST engine's active register) is clear outside a run. Its flop
# holds the true value and drives only QN, so QN is held at 1.
set_case_analysis 1 [get_pins {u_bist.active$_SDFF_PP0_/QN}]

source constraints/pxb_source/boundary.sdc
source constraints/pxb_source/ports.sdc
