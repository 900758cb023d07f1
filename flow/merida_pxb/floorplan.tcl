source flow/common/open.tcl
source flow/merida_pxb/bumps.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc snap {value grid} { expr {round(ceil($value / $grid - 1e-6)) * $grid} }

# die: three partitions a row with channels and die ends, two rows about the spine, and a strip
# along the north and south edges for the geometry port buffers
set partition [[ord::get_db] findMaster pxb_source]
set partition_width [expr {[$partition getWidth] / double($units)}]
set partition_height [expr {[$partition getHeight] / double($units)}]
# the partitions' origins: a whole number of M7 pitches apart, on the placement grid
set column_pitch [expr {ceil(($partition_width + $partition_channel) / $top_strap_pitch) * $top_strap_pitch}]
set first_column [expr {floor($partition_channel / 0.432) * 0.432}]
if {abs($column_pitch / 0.432 - round($column_pitch / 0.432)) > 1e-6} {
  error "floorplan: the column pitch of $column_pitch um is off the 0.432 um placement grid"
}
set die_width [snap [expr {$first_column + 2 * $column_pitch + $partition_width + $partition_channel}] 0.432]
set die_height [expr {round($die_width / $die_aspect / 0.27) * 0.27}]

# The spine's height is set by its cut and its cells, and the two edge strips share the rest.
set strips [expr {$die_height - 2 * $partition_height - $spine_height}]
set edge_strip [expr {floor($strips / 2 / 0.27 + 1e-6) * 0.27}]

# Channels, die ends and edge strips are plain channels, at most 10 um wide.
set east_end [expr {$die_width - $first_column - 2 * $column_pitch - $partition_width}]
foreach {name width} [list channel [expr {$column_pitch - $partition_width}] "west end" $first_column \
    "east end" $east_end "south edge strip" $edge_strip "north edge strip" [expr {$strips - $edge_strip}]] {
  if {$width > 10.0 || $width < $minimum_strip} {
    error [format "floorplan: %s of %.3f um, outside %.2f to 10 um" $name $width $minimum_strip]
  }
}
set core_margin 1.08
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
align_tracks

# partitions: u_source0..2 on the north row, west to east, and u_source3..5 mirrored about
# the x axis on the south row, so that each faces its die edge with its geometry port
set south_y $edge_strip
set north_y [expr {$south_y + $partition_height + $spine_height}]
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$first_column + $column * $column_pitch}]
  place_macro -macro_name u_source$column -location [list $x $north_y] -orientation R0
  place_macro -macro_name u_source[expr {$column + 3}] -location [list $x $south_y] -orientation MX
}
set spine_low [expr {[[[$block findInst u_source3] getBBox] yMax] / double($units)}]
set spine_high [expr {[[[$block findInst u_source0] getBBox] yMin] / double($units)}]
puts [format "floorplan: die %.3f x %.3f um (aspect %.4f, %.0f um2), spine %.2f um from y %.2f to %.2f, channels %.3f um, edge strips %.3f and %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] \
  [expr {$spine_high - $spine_low}] $spine_low $spine_high [expr {$column_pitch - $partition_width}] \
  [expr {$spine_low - $partition_height}] [expr {$die_height - $spine_high - $partition_height}]]

source flow/merida_pxb/pins.tcl

# The rows beside the partitions, in the channels and edge margins, are cut away, since rows
# that short get no taps. The top's cells sit in the spine and the two edge strips. The rows
# that touch a partition are cut as well, because the partition's obstructions leave their
# rails without vias up to M7.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [expr {$partition_channel + 0.2}] -halo_width_y $partition_row_halo

source flow/merida_pxb/power.tcl
source flow/common/scan_swap.tcl
save_stage floorplan
write_bump_sources $stage_dir/merida_pxb.bumps.toml $stage_dir/$design.odb
