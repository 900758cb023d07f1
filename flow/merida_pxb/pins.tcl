# Top pins. Each geometry pin stands on the die edge straight out from its partition's pin.
# The rasterizer pins are on the east edge and the others on the west edge, within the
# spine, in port order from north to south, on the two horizontal pin layers in turn.
set pin_widths {M4 0.024 M5 0.024 M6 0.032}
# offset and pitch of the horizontal tracks, on which the pins must stand
set pin_tracks {M4 {0.012 0.048} M6 {0.016 0.064}}

foreach source {0 1 2 3 4 5} {
  set instance [$block findInst u_source$source]
  set y [expr {$source < 3 ? $die_height - $pin_depth / 2.0 : $pin_depth / 2.0}]
  foreach term [$instance getITerms] {
    set name [[$term getMTerm] getName]
    if {![string match geo_* $name]} continue
    set port [$block findBTerm geo${source}_[string range $name 4 end]]
    if {$port eq "NULL"} continue
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    place_pin -pin_name [$port getName] -layer $pin_layer_vertical -location [list $x $y] \
      -pin_size [list [dict get $pin_widths $pin_layer_vertical] $pin_depth]
  }
}

# bits of a port from north to south, lowest bit first
proc port_bits {block name} {
  set scalar [$block findBTerm $name]
  if {$scalar ne "NULL"} { return [list $name] }
  set bits {}
  foreach term [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]$" [$term getName] -> index]} {
      lappend bits [list $index [$term getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc edge_pins {block names x low high} {
  global pin_layers_horizontal pin_depth pin_widths pin_tracks
  set step [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $pin_layers_horizontal [expr {$index % 2}]]
    lassign [dict get $pin_tracks $layer] offset track
    set y [expr {$offset + round(($high - ($index + 0.5) * $step - $offset) / $track) * $track}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_depth [dict get $pin_widths $layer]]
    incr index
  }
}

set west_x [expr {$pin_depth / 2.0}]
set east_x [expr {$die_width - $pin_depth / 2.0}]
set spine_centre [expr {($spine_low + $spine_high) / 2.0}]

set east {}
foreach output {ras0 ras1} {
  foreach field {valid flit par src spar perr credit} {
    lappend east {*}[port_bits $block ${output}_$field]
  }
}
edge_pins $block $east $east_x [expr {$spine_low + 1.0}] [expr {$spine_high - 1.0}]

# The clock pin sits at the middle of the spine, where its trunk starts, between the test and
# static pins. The link pins take the rest of the west edge, half above and half below, since
# packed into one half they crowd the horizontal layers at the edge.
set links {}
foreach output {lnk0 lnk1 lnk2} {
  foreach field {valid flit par src owner spar perr credit} {
    lappend links {*}[port_bits $block ${output}_$field]
  }
}
set others {}
foreach name {rst_n tck tms tdi tdo trst_n scan_en test_mode scan_in scan_out die_id err} {
  lappend others {*}[port_bits $block $name]
}
set half_links [expr {[llength $links] / 2}]
set half_others [expr {[llength $others] / 2}]
edge_pins $block [lrange $links 0 [expr {$half_links - 1}]] $west_x \
  [expr {$spine_centre + $test_pin_span + 0.5}] [expr {$spine_high - 1.0}]
edge_pins $block [lrange $others 0 [expr {$half_others - 1}]] $west_x \
  [expr {$spine_centre + 0.3}] [expr {$spine_centre + $test_pin_span}]
lassign [dict get $pin_tracks M6] offset track
place_pin -pin_name clk -layer M6 -location [list $west_x [expr {$offset + round(($spine_centre - $offset) / $track) * $track}]] \
  -pin_size [list $pin_depth 0.032]
edge_pins $block [lrange $others $half_others end] $west_x \
  [expr {$spine_centre - $test_pin_span}] [expr {$spine_centre - 0.3}]
edge_pins $block [lrange $links $half_links end] $west_x \
  [expr {$spine_low + 1.0}] [expr {$spine_centre - $test_pin_span - 0.5}]
