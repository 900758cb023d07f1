include = ["signoff/merida_pxb.limits.toml", "signoff/merida_pxb.bumps.toml"]
design = "designs/merida_pxb.json"

# The partition's timing views; -D partition_views=build/merida_pxb/views takes the early ones that the
# top's flow writes from the partition's clock tree stage.
[vars]
partition_views = "build/pxb_source/abstract"
# -D partition_lef=... takes another abstract of the same layout
partition_lef = "build/pxb_source/abstract/pxb_source.lef"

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
gds = "build/pxb_source/final/pxb_source.gds"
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
synth = "build/merida_pxb/synth/merida_pxb.v"
def = "build/merida_pxb/final/merida_pxb.def"
gds = "build/merida_pxb/final/merida_pxb.gds"

# clk and tck
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_control.failed_centre", "u_bist_control.passed_centre", "u_output_lnk0.error", "u_output_lnk1.error", "u_output_lnk2.error", "u_output_ras0.error", "u_output_ras1.error", "u_source*.err", "u_tap.bist_run"]
reason = "levels that hold until a reset or a new run, each bit through its own two-stage synchronizer (u_result_sync and u_status_sync into tck, u_run_sync into clk); of a partition's failed and passed bits only one changes at a time (+test=bist)"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_tree.u_sync.stage1_q"]
reason = "asynchronous core reset, taken through a two-stage synchronizer and then the registered reset tree"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap.trst_stage1_q", "u_tap.trst_stage2_q"]
reason = "asynchronous reset of the test access port, asserted at once and released through two stages of tck"
