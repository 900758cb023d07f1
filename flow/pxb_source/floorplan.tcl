source flow/common/open.tcl

# die, rows and tracks
set core_w [expr {$core_sites * $site_width}]
set core_h [expr {$core_rows * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_w + 2 * $core_margin}] [expr {$core_h + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

source flow/pxb_source/macros.tcl
source flow/pxb_source/pins.tcl

# taps; rows are cut a halo away from each macro
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pxb_source/power.tcl
source flow/common/scan_swap.tcl

# utilization with the scan twins and taps
set core [[ord::get_db_block] getCoreArea]
set used 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "floorplan: core %.2f x %.2f um, utilization %.1f%%" $core_w $core_h \
  [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]]

save_stage floorplan
