include = "signoff/pxb_source.limits.toml"
design = "designs/pxb_source_eco.json"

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
synth = "build/revision_b/pxb_source/synth/pxb_source.v"
def = "build/revision_b/pxb_source/final/pxb_source.def"
gds = "build/revision_b/pxb_source/final/pxb_source.gds"

# Revision B is wired in metal on the spare cells of the released layout. The cells, the pins and
# every wire and via stay, but those of the nets that the change script connects and reroutes on the
# signal layers M2 to M6 (its list of rerouted nets, in the order that it writes them).
[frozen]
start = "build/pxb_source/final/pxb_source.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6"]
except = [
  "_11759_", "_11760_", "_11761_", "_11762_", "_11763_", "_11764_", "_11765_", "_11766_",
  "_11767_", "_11768_", "_11769_", "_11770_", "_11771_", "_11772_", "_11773_", "_11774_",
  "_11791_", "_11792_", "_35534_", "spare_g028_high", "spare_g028_low", "spare_g029_high",
  "spare_g036_high", "spare_g036_low", "spare_g037_high", "spare_g037_low", "reserved_set_0_1",
  "reserved_set_2_3", "reserved_clear_0_3", "reserved_clear_4_5", "reserved_clear_6_7",
  "reserved_clear_4_7", "reserved_set_0_7", "reserved_set_8_9", "reserved_set_10_11",
  "reserved_clear_8_11", "reserved_clear_12_13", "reserved_clear_14_15", "reserved_clear_12_15",
  "reserved_set_8_15", "head_kind_1", "head_triangle", "reserved_field_error", "kind_parity_error",
  "kind_and_reserved_good"
]
reason = "a metal-only change on the spare cells: the nets that it connects are routed again on M2 to M6, and no other wire moves"

# the change's own plan: 19 spare gates, no cell added, removed, resized or moved, and the 45 nets
# that the script connects (19 new, 16 reserved-field and 2 kind bits, the kind parity check and
# the tie nets of the groups used)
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
max = 45

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition keeps the top's test pins; its clock gates take scan_en and no cell of the partition needs test_mode"
