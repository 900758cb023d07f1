set clock_period 740.7
source constraints/pxb_source/clock.sdc

# The partition's timing views leave out the boundary drivers and loads, which the top gives
# itself. A driving cell would be counted into every arc of the views.

source constraints/pxb_source/ports.sdc
