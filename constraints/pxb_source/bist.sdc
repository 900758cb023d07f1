set clock_period 740.7
source constraints/pxb_source/clock.sdc

# memory test: the collars pass the BIST engine's ports to the register files, so the
# collar select register is held set and its QN at 0
set_case_analysis 0 [get_pins {u_bist.active$_SDFF_PP0_/QN}]

source constraints/pxb_source/boundary.sdc
source constraints/pxb_source/ports.sdc
