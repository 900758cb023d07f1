# pxb_source layout settings, by stage; lengths in um

# libraries beyond the kit's cells and register files
set extra_lefs {}
set extra_libs {}

# floorplan
# Core of 2900 sites by 340 rows (156.6 x 91.8 um, 14,376 um2): the floorplan stage's own figure,
# every cell that enters placement (the synthesized cells with the scan flops swapped in, the
# register files, taps and end caps, 9,502 um2) over the core, at 66%. The width keeps the
# partition on the 0.432 um grid within the top's column pitch of 16 M7 pitches (165.888 um) less
# an 8 um channel, and the rows give the rest (floorplan description, section Outline).
set core_rows 340
set core_sites 2900
set core_margin 0.54
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.08
set pin_edge_room 5.0
set tag_channel 15.0
set side_room 29.70
set signal_layers M2-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M6
# the abstract gives each supply strap as pieces, one for each crossing with the top's M7 straps
set supply_pin_pieces 1
source flow/common/supply_straps.tcl
set spine_pin_span 80.0

# scan
set scan_chains 16
set scan_excluded {*.stage1_q* *.stage2_q*}
set scan_enable scan_en

# placement
set place_density 0.72
# Starting utilization: every cell of the floorplan stage's netlist (scan flops, register files,
# taps and end caps) over the core area, as the floorplan stage reports it; the specification's
# 66%, within half a point.
set utilization_limits {0.655 0.665}
# Cells, taps and macros over the core once placed and repaired (spare cells and repair buffers
# included); recorded beside the starting figure.
set placed_utilization_limits {0.655 0.80}
set setup_margin 0

# spare cells
# Groups of common cells for repairs in metal only, one at the middle of each tile of a grid over
# the core, the tiles at most spare_pitch (x y) in size. Every group has its own tie cells, and its
# outputs are left open. NAND inputs are tied high and all others low, so that a repair that takes
# one input of a NAND or NOR gets an inverter. The kit has no multiplexer, and an AO22 with an
# inverter on its select stands in for one. On the 156.6 x 91.8 um core the grid has 8 x 5 tiles,
# so no point is farther than 13.4 um from a tile's middle, and the 40 groups of 16 cells take
# 77.0 um2, 1.0% of the 7,824 um2 of cells placed.
set spare_prefix spare_
set spare_pitch {20.0 20.0}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_group {
  NAND2x1_ASAP7_75t_R 2 high
  NOR2x1_ASAP7_75t_R 2 low
  INVx2_ASAP7_75t_R 2 low
  BUFx2_ASAP7_75t_R 2 low
  AO21x1_ASAP7_75t_R 1 low
  AO22x1_ASAP7_75t_R 2 low
  DFFHQNx1_ASAP7_75t_R 3 low
}

# clock tree
# Clock wires are estimated on M5, whose resistance is about a third of the platform's clock value.
set clock_wire_layer M5
set clock_max_slew 60
set clock_max_skew 40
# low-Vt buffers shorten the insertion delay, and with it the derated spread that every port path pays
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set macro_clock_pins {wclk rclk}
# free sites on each side of a leaf clock buffer
set clock_leaf_padding 4
# The register files' own clock buffers stand this far out from the pins, past the first supply strap:
# at the end of a row beside a macro they dropped 5.5 mV.
set macro_clock_buffer_room 5.0
set hold_margin 5
set hold_buffer_percent 40

# routing
# Signals route on M2 to M6 and reach the cells' M1 pins through V1 only. A detailed-route M1 wire
# beside a cell's own M1 over a V0 widens that M1 past the V0 (V0.M1.AUX.3), so M1 stays the cells'.
set route_bottom_layer M2
set route_top_layer M6
# fillers of each threshold flavour in use, since their implants must match the neighbours
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# routed repair
set eco_setup_margin 5
set eco_hold_margin 5
