source flow/common/open.tcl
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The register files leave the clock net while the tree is built. Left on it, they get a branch
# of their own that is balanced against their internal clock delay and arrives far from the flops.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $macro_clock_pins {
    set term [$inst findITerm $pin]
    lappend macro_clocks $term
    $term disconnect
  }
}

build_clock_tree $clock_max_slew $clock_max_skew -buf_list $clock_buffers \
  -root_buf $clock_root_buffer

# Each register file gets a clock buffer of its own beside its pins, driven from the same net as
# the nearest leaf buffer, so that it is clocked with the registers around it. Its two clock pins
# load a leaf as much as 80 flops would.
proc ungated {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return 1 }
    if {![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set inst $driver
  }
}
proc leaf_buffers {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![ungated $inst]} continue
    set leaf 0
    foreach term [[[$inst findITerm Y] getNet] getITerms] {
      if {[string match *DF* [[[$term getInst] getMaster] getName]]} { set leaf 1 }
    }
    if {!$leaf} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $inst $x $y]
  }
  return $leaves
}
set leaves [leaf_buffers $block]
if {![llength $leaves]} { error "no leaf buffers in the clock tree" }

# core M5 straps, clear of the register files' own grids
proc strap_columns {block} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  set columns {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5" || [$wire getDY] < [$wire getDX] * 20} continue
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set over_macro 0
        foreach box $macros {
          if {$x > [$box xMin] && $x < [$box xMax] && [$wire yMin] >= [$box yMin] - 2000 && [$wire yMax] <= [$box yMax] + 2000} {
            set over_macro 1
          }
        }
        if {!$over_macro} { lappend columns [list $net $x [$wire yMin] [$wire yMax]] }
      }
    }
  }
  return $columns
}
set columns [strap_columns $block]

# nearest core VDD strap at a point
proc nearest_strap {columns x y} {
  set best ""
  foreach column $columns {
    lassign $column net column_x low high
    if {$net ne "VDD" || $y < $low || $y > $high} continue
    if {$best eq "" || abs($column_x - $x) < abs($best - $x)} { set best $column_x }
  }
  return $best
}
set index 0
foreach {first second} $macro_clocks {
  lassign [$first getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  set driver_net [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  $first connect $net
  $second connect $net
  set box [[$first getInst] getBBox]
  set out [expr {round($macro_clock_buffer_room * $dbu)}]
  set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set x [expr {$x + $side * $out}]

  # Each buffer drives two register file clock pins of 25 fF. Centred on a VDD strap, clear of the
  # row-end straps, it draws its current from the via stack and not along the thin rails, which
  # cost 2.8 mV at the row ends.
  set strap [nearest_strap [lmap column $columns {
    lassign $column net column_x
    if {$side * ($column_x - [lindex [$first getAvgXY] 1]) < $out / 2} continue
    set column
  }] $x $y]
  if {$strap ne ""} { set x $strap }
  set x [expr {$x - [[$buffer getMaster] getWidth] / 2}]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts "clock: [[$first getInst] getName] on [$buffer getName], beside [$nearest getName]"
  incr index
}

# leaf buffers on the straps
# A leaf buffer stands centred on its nearest M5 VDD strap, beside the VSS strap of the pair, with
# free sites on each side. Left where the builder put it, a BUFx16f half a micron off the pair
# with a hold buffer beside it dropped 2.21 mV on VSS, over the partition's 2.1 mV.
set moved 0
foreach leaf $leaves {
  lassign $leaf inst x y
  set width [[$inst getMaster] getWidth]
  set strap [nearest_strap $columns [expr {$x + $width / 2}] $y]
  if {$strap eq ""} continue
  $inst setLocation [expr {round($strap - $width / 2)}] $y
  incr moved
}
# The register files' buffers get the same room: one crowded by a flop and a repair buffer dropped
# 2.15 mV on VSS, over the partition's 2.1 mV.
set clock_buffers_padded [lmap leaf $leaves { lindex $leaf 0 }]
foreach inst [$block getInsts] {
  if {[string match clkbuf_macro_* [$inst getName]]} { lappend clock_buffers_padded $inst }
}
set_placement_padding -instances $clock_buffers_padded -left $clock_leaf_padding -right $clock_leaf_padding
puts "clock: $moved leaf buffers centred on a VDD strap, $clock_leaf_padding sites free on each side of [llength $clock_buffers_padded] leaf and register file buffers"

detailed_placement

source flow/common/scan_restitch.tcl

# The constraints are read again on the built tree, so that the port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $stage_dir/clock.rpt
report_clock_latency >> $stage_dir/clock.rpt
report_cts -out_file $stage_dir/cts.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $stage_dir/hold.rpt
report_timing_summary $stage_dir/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_cell_usage > $stage_dir/cells.rpt

save_stage cts
