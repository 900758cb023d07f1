# merida_pxb layout settings, by stage; lengths in um

# libraries beyond the kit's cells and register files
set extra_lefs [list $::env(PARTITION_LEF)]
set extra_libs [list $::env(PARTITION_LIB)]

# floorplan
# The die's width follows from the partition's outline: three partitions a row, their origins a
# whole number of M7 strap pitches apart, with about 8 um at each end. Its height is half its
# width, and the spine takes what two partitions and the two edge strips leave. The strips hold
# only the geometry ports' buffers (1.5% of their area in the 244.62 um tall layout), so they give
# up the height that the 2:1 outline takes, and the spine keeps its wiring room.
set site asap7sc7p5t
set partition_channel 8.0
set edge_strip 6.0
set die_aspect 2.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set partition_row_halo 0.54
set signal_layers M2-M7
set pin_layer_vertical M5
set pin_layers_horizontal {M4 M6}
set pin_depth 0.4
# the test and static pins stand this far above and below the clock pin
set test_pin_span 3.0

# supply grid and bumps
set bump_pitch 50.0
set bump_pad 20.0
set m9_width 1.6
set m9_spacing 1.04
set m9_pairs_per_pad 3
set m9_pairs_between 0
set m8_width 1.6
set m8_spacing 1.04
set m8_pitch 5.28
# the M7 pairs, shared with the partition's abstract
source flow/common/supply_straps.tcl
# a spine column whose cells take more than this times the spine's mean area gets a pair midway
set spine_strap_ratio 1.5

# scan: the top's own segment of each chain, after the last partition; the synchronizers and
# the test access port stay out
set scan_chains 16
set scan_enable scan_en
set scan_excluded {*u_tap.* *.stage1_q* *.stage2_q*}

# timing: steps aim at the tables of sign-off once the partition's views carry timing
set signoff_aim 0

# placement; the spine's column and edge registers stand this far in from the spine edge
# or the die edge
set place_density 0.55
set cell_padding 1
set setup_margin 0
set stage_offset 2.0
set centre_half_width 50.0
set centre_band_pitch 7.0

# clock tree: a buffer chain from the west pin to the centre, then the builder's tree; the skew
# limit is the ASAP7 port skew of sign-off less a reserve for routing
set trunk_stages 2
set trunk_buffer BUFx24_ASAP7_75t_R
set cts_root_buffer BUFx16f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_max_skew 25
set cts_max_slew 60
set clock_layers M4-M7
set clock_estimate_layer M5
set hold_margin 0
# The last repair on extracted wires keeps a few ps in hand on both sides, since the final
# extraction differs slightly from the one that it repairs on.
set eco_setup_margin 5
set eco_hold_margin 6
set hold_buffer_percent 40
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# global route
set layer_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2 M7 0.3}

# detailed route and fill
set filler_cells {}
foreach flavour {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}

# drop estimate before placement: virus power in W per mm2 over the die, the macro power of
# the specification in W, and the planned cell counts
set virus_density 1.3
set vertex_macro_power 1.5e-3
set tag_macro_power 1.2e-3
set partition_cells 48000
set top_cells 30000
set supply_volts 0.63
