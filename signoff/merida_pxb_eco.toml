include = ["signoff/merida_pxb.limits.toml", "signoff/merida_pxb.bumps.toml"]
design = "designs/merida_pxb_eco.json"

# the partition's revision B views and layout, judged by its own revision B run
[vars]
partition_views = "build/revision_b/pxb_source/abstract"
partition_lef = "build/revision_b/pxb_source/abstract/pxb_source.lef"

[[mode]]
name = "func"
sdc = ["constraints/merida_pxb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merida_pxb/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/merida_pxb/bist.sdc"]

# the hardened partition, placed six times, and the register files inside it
[[macro]]
name = "pxb_source"
lef = "$partition_lef"
gds = "build/revision_b/pxb_source/final/pxb_source.gds"
report = "build/signoff/pxb_source_eco/report.json"
lib = { slow = "$partition_views/pxb_source_slow.lib", typical = "$partition_views/pxb_source_typical.lib", fast = "$partition_views/pxb_source_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own registers join the scan chains after synthesis, between the last partition and scan_out"

[files]
synth = "build/revision_b/merida_pxb/synth/merida_pxb.v"
def = "build/revision_b/merida_pxb/final/merida_pxb.def"
gds = "build/revision_b/merida_pxb/final/merida_pxb.gds"

# Revision B is wired in metal on the spare cells of the released top. The cells, the pins, the
# partitions' places and every wire and via stay, but those of the nets that the change script
# connects and reroutes on the signal layers M2 to M7.
[frozen]
start = "build/merida_pxb/final/merida_pxb.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = [
  "_12490_", "_12516_", "_12518_", "spare_g030_low", "idcode_version_29", "idcode_version_28_n",
  "idcode_version_28"
]
reason = "a metal-only change on the spare cells of the spine: the nets that it connects are routed again on M2 to M7, and no other wire moves"

# the change's own plan: 3 spare gates, no cell added, removed, resized or moved, and the 7 nets
# that the script connects (3 new, the capture term, both next states and the group's tie net)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7

# clk and tck
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.done_centre", "u_output_lnk0.error", "u_output_lnk1.error", "u_output_lnk2.error", "u_output_ras0.error", "u_output_ras1.error", "u_source*.err", "u_tap.bist_run"]
reason = "levels that hold until a reset or a new run, each bit through its own two-stage synchronizer (u_done_sync and u_status_sync into tck, u_run_sync into clk)"

[[crossing]]
scheme = "static"
from = ["u_bist_control.fail_centre"]
to = ["u_tap.dr_shift"]
reason = "the fail bits settle before the done bit of the same run, and tck reads them only once that done bit has come through its synchronizer; they hold until the next run (+test=bist reads them after done)"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_tree.u_sync.stage1_q"]
reason = "asynchronous core reset, taken through a two-stage synchronizer and then the registered reset tree"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap.u_trst_sync.stage1_q"]
reason = "asynchronous reset of the test access port, taken through a two-stage synchronizer in tck"
