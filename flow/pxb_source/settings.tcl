# pxb_source layout settings, by stage; lengths in um

# libraries beyond the kit's cells and register files
set extra_lefs {}
set extra_libs {}

# floorplan
# Core of 2748 sites by 308 rows (148.39 x 83.16 um): the synthesized cells and the register files
# (8137 um2 at a queue depth of 7) at 66%, in the 159:89 shape of the top's plan.
set core_rows 308
set core_sites 2748
set core_margin 0.54
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.08
set pin_edge_room 5.0
set tag_channel 15.0
set side_room 28.08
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
# Cells, taps and macros over the core once placed and repaired: the 66% of synthesis grows by
# about 9 points with the scan twins and taps, and by 4 with the repair buffers.
set utilization_limits {0.72 0.82}
set setup_margin 0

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
