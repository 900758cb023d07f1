# Run by the layout stages right after the constraints. Timing and repair in laypnr then read paths as
# the sign-off's timing does (about 40 ps slower on this design than its plain reading), so that no
# slack is counted that sign-off will not see.
set_signoff_aim
