set clock_period 740.7
source constraints/pxb_source/clock.sdc

# Synthesis and layout run on this file. scan_en, test_mode and the collar select stay free,
# so that every arm of the scan and collar muxes is sized and hold-repaired at the fast clock.

source constraints/pxb_source/boundary.sdc
source constraints/pxb_source/ports.sdc
