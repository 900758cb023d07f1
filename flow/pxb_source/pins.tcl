# Ports for the north row: the geometry stream on the outer (north) edge, and the spine side on the
# middle of the south edge, under the top's column stage, with clk at the centre. Chain j enters at
# the west edge and leaves at the east edge at the height of its band, so that the top joins
# neighbouring partitions with straight wires.
set geometry {geo_valid geo_ready geo_data[*] geo_par[*] geo_kind[*] geo_kpar}
set spine {rst_n die_id[*] enq[*] grant[*] flit_valid flit[*] flit_par[*] flit_owner[*] flit_opar
  bist_run bist_done bist_fail err scan_en test_mode}

set die [[ord::get_db_block] getDieArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die_x [expr {[$die xMin] / double($dbu)}]
set die_y [expr {[$die yMin] / double($dbu)}]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set middle [expr {$die_x + $die_w / 2}]

set_io_pin_constraint -pin_names $geometry -region top:*
set_io_pin_constraint -pin_names $spine \
  -region bottom:[expr {$middle - $spine_pin_span / 2}]-[expr {$middle + $spine_pin_span / 2}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $middle $die_y] -force_to_die_boundary

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set y [expr {$die_y + ($chain + 0.5) * $die_h / $scan_chains}]
  place_pin -pin_name scan_in\[$chain\] -layer $pin_layer_horizontal -location [list $die_x $y] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer $pin_layer_horizontal -location [list [expr {$die_x + $die_w}] $y] -force_to_die_boundary
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2
