# merida_pxb layout settings, by stage; lengths in um

# libraries beyond the kit's cells and register files
set extra_lefs [list $::env(PARTITION_LEF)]
set extra_libs [list $::env(PARTITION_LIB)]

# floorplan
# The die's width follows from the partition's outline: three partitions a row, their origins 16
# M7 strap pitches apart, with about 8 um at each end. Its height is half its width. The spine's
# height comes from its cut and its own cells (floorplan description, section Spine), and the edge
# strips, which hold only the geometry ports' buffers, take what is left.
set site asap7sc7p5t
set partition_channel 8.0
set spine_height 59.4
set minimum_strip 3.0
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
# M9 pairs over the whole die, ten to a bump pitch (5.0 um, 1.02 um apart), phased so that every
# pad covers four straps of its rail wholly; in release 1.1 M9 stood only under the bump columns,
# in groups 0.08 um wider than a pad, so each pad fed three of its four straps (run record
# "merida_pxb: the own drop check on the 1.1 die").
set m9_width 1.48
set m9_pairs_per_pad 4
set m9_pairs_per_bump 10
set m9_first_strap 8.5
# a pad joins each strap under it over its whole length: feed points 1.6 um apart
set bump_feed_step 1.6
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

# spare cells: as the partition's, over the spine alone, from the south partitions' top edge to the
# north partitions' bottom edge. The pitch keeps every point of the spine within 20 um of a tile's
# middle. On the 480.8 um wide die the grid has 19 x 2 tiles, and the 38 groups of 9 cells take
# 34.4 um2, 1.0% of the 3,430 um2 of cells placed.
set spare_prefix spare_
set spare_between {u_source3 u_source0}
set spare_pitch {26.0 30.0}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_group {
  NAND2x1_ASAP7_75t_R 1 high
  NOR2x1_ASAP7_75t_R 1 low
  INVx2_ASAP7_75t_R 1 low
  BUFx2_ASAP7_75t_R 1 low
  AO21x1_ASAP7_75t_R 1 low
  AO22x1_ASAP7_75t_R 1 low
  DFFHQNx1_ASAP7_75t_R 1 low
}

# clock tree: a buffer chain from the west pin to the centre, then the builder's tree; the skew
# limit is the ASAP7 port skew of sign-off less a reserve for routing
set trunk_stages 2
set trunk_buffer BUFx24_ASAP7_75t_R
set cts_root_buffer BUFx16f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_max_skew 25
set cts_max_slew 60
# The leaf buffers draw the most current of the spine's cells. They stand at least
# clock_leaf_spacing apart, about half the M7 pair pitch, with clock_leaf_padding free sites on
# each side, half the width of a BUFx12f.
set clock_leaf_spacing 5.0
set clock_leaf_padding 9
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

# drop estimate before placement: the virus power that the sign-off measured on the release 1.0
# layout in W, the macro power of the specification in W, and the cell counts of that layout
set virus_power 0.5365
set vertex_macro_power 1.5e-3
set tag_macro_power 1.2e-3
set partition_cells 46604
set top_cells 30710
set supply_volts 0.63
