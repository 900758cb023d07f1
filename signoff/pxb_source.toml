include = "signoff/pxb_source.limits.toml"
design = "designs/pxb_source.json"

[[mode]]
name = "func"
sdc = ["constraints/pxb_source/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pxb_source/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pxb_source/bist.sdc"]

# The geometry ports meet the top's die-edge pins (330 ps outside the die) through the edge strip's
# buffer and wire (30 ps). Every other port meets a register of the top's spine column stage, or a
# neighbouring partition's scan flop, across the channel and the spine.
[[timing.port]]
name = ["geo_*"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# The layout is made with a run-time copy of the kit's abstract whose supply rails stop clear of the
# pins' line ends. The kit's own abstract breaks the M4 end-to-end spacing at every connected pin.
[[macro]]
name = "fakeregfile_128x64"
lef = "build/pxb_source/views/fakeregfile_128x64.lef"
model = ["models/pxb_macro_fault_pkg.sv", "models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan swap and the chain stitch run in the layout flow, after synthesis"

[files]
synth = "build/pxb_source/synth/pxb_source.v"
def = "build/pxb_source/final/pxb_source.def"
gds = "build/pxb_source/final/pxb_source.gds"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition keeps the top's test pins; its clock gates take scan_en and no cell of the partition needs test_mode"
