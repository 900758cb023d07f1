source flow/common/open.tcl
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# placed cell area, macros and partitions aside
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# the core, or the band between two instances
set core [$block getCoreArea]
set left [$core xMin]
set right [$core xMax]
set bottom [$core yMin]
set top [$core yMax]
if {[info exists spare_between]} {
  lassign $spare_between south north
  set bottom [[[$block findInst $south] getBBox] yMax]
  set top [[[$block findInst $north] getBBox] yMin]
}

# rows of that area by their bottom edge
set site [[lindex [$block getRows] 0] getSite]
set site_step [$site getWidth]
set row_step [$site getHeight]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $bottom || [$box yMax] > $top} continue
  dict lappend rows [$box yMin] $row
}
set base [tcl::mathfunc::min {*}[dict keys $rows]]

# The macro halos have no rows. The soft keep-outs have, so they are taken out of the free sites
# with the cells.
set taken [dict create]
proc take {box} {
  global rows base row_step taken
  set y [expr {$base + max(0, ([$box yMin] - $base) / $row_step) * $row_step}]
  for {} {$y < [$box yMax]} {incr y $row_step} {
    if {$y + $row_step > [$box yMin] && [dict exists $rows $y]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { take [$inst getBBox] }
}
foreach blockage [$block getBlockages] { take [$blockage getBBox] }

# free stretches of each row, on its sites
proc stretch {origin low high} {
  global site_step
  set low [expr {$origin + (($low - $origin + $site_step - 1) / $site_step) * $site_step}]
  set high [expr {$origin + (($high - $origin) / $site_step) * $site_step}]
  if {$high > $low} { return [list [list $low $high]] }
  return {}
}
set free [dict create]
set orient [dict create]
dict for {y segments} $rows {
  set busy {}
  if {[dict exists $taken $y]} { set busy [lsort -integer -index 0 [dict get $taken $y]] }
  set stretches {}
  foreach row $segments {
    set box [$row getBBox]
    set origin [lindex [$row getOrigin] 0]
    dict set orient $y [$row getOrient]
    set start [$box xMin]
    foreach span $busy {
      lassign $span low high
      if {$high <= $start || $low >= [$box xMax]} continue
      lappend stretches {*}[stretch $origin $start [expr {min($low, [$box xMax])}]]
      set start [expr {max($start, $high)}]
    }
    lappend stretches {*}[stretch $origin $start [$box xMax]]
  }
  dict set free $y [lsort -integer -index 0 $stretches]
}

# each cell takes the free spot nearest to its group's point
proc free_spot {width x y} {
  global free row_step site_step
  set best ""
  set order [lsort -real -index 0 [lmap row_y [dict keys $free] {
    list [expr {abs($row_y + $row_step / 2.0 - $y)}] $row_y
  }]]
  foreach entry $order {
    lassign $entry rise row_y
    if {$best ne "" && $rise >= [lindex $best 0]} break
    set index -1
    foreach span [dict get $free $row_y] {
      incr index
      lassign $span low high
      if {$high - $low < $width} continue
      set spot [expr {$low + round(($x - $width / 2.0 - $low) / $site_step) * $site_step}]
      set spot [expr {min(max($spot, $low), $high - $width)}]
      set cost [expr {abs($spot + $width / 2.0 - $x) + $rise}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row_y $index $spot] }
    }
  }
  if {$best eq ""} { error "spare cells: no free site for a cell of [um $width] um" }
  lassign $best cost row_y index spot
  set stretches [dict get $free $row_y]
  lassign [lindex $stretches $index] low high
  set pieces {}
  if {$spot > $low} { lappend pieces [list $low $spot] }
  if {$spot + $width < $high} { lappend pieces [list [expr {$spot + $width}] $high] }
  dict set free $row_y [lreplace $stretches $index $index {*}$pieces]
  return [list $spot $row_y]
}

proc place_spare {master name x y} {
  global block orient
  lassign [free_spot [$master getWidth] $x $y] spot row_y
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get $orient $row_y]
  $inst setLocation $spot $row_y
  $inst setPlacementStatus PLACED
  return $inst
}

# cells of a group, widest first; each input is tied to the level given with its cell
set members {}
foreach {cell count level} $spare_group {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL" || ![regexp {^([A-Z]+[0-9]*)x} $cell -> kind]} { error "spare cells: no cell $cell" }
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list $master [string tolower $kind]_$index $level]
  }
}
set members [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}
}}} $members]
set levels [lsort -unique [lmap member $members { lindex $member 2 }]]

# groups on the grid, numbered from the south-west corner, west to east and then north
lassign $spare_pitch pitch_x pitch_y
set grid_columns [expr {int(ceil(($right - $left) / ($pitch_x * $dbu)))}]
set grid_rows [expr {int(ceil(($top - $bottom) / ($pitch_y * $dbu)))}]
set step_x [expr {double($right - $left) / $grid_columns}]
set step_y [expr {double($top - $bottom) / $grid_rows}]
set groups {}
set spares {}
for {set line 0} {$line < $grid_rows} {incr line} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {$left + ($column + 0.5) * $step_x}]
    set y [expr {$bottom + ($line + 0.5) * $step_y}]
    set group ${spare_prefix}g[format %03d [llength $groups]]
    set nets [dict create]
    foreach level $levels { dict set nets $level [odb::dbNet_create $block ${group}_$level] }
    set cells {}
    foreach member $members {
      lassign $member master name level
      set inst [place_spare $master ${group}_$name $x $y]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { $term connect [dict get $nets $level] }
      }
      lappend cells $inst
    }
    foreach level $levels {
      set tie [place_spare [[ord::get_db] findMaster [set spare_tie_$level]] ${group}_tie$level $x $y]
      foreach term [$tie getITerms] {
        if {[$term isOutputSignal]} { $term connect [dict get $nets $level] }
      }
      lappend cells $tie
    }
    lappend spares {*}$cells
    lappend groups [list $group $x $y $cells]
  }
}
global_connect

# Held from here on: repair, the clock tree and hold repair neither size, buffer nor remove them.
set_dont_touch [get_cells ${spare_prefix}*]
set_dont_touch [get_nets ${spare_prefix}*]

detailed_placement
check_placement

# The later stages' legalisations moved free spares by several um and split their groups, so they
# are fixed where they stand.
foreach inst $spares { $inst setPlacementStatus FIRM }

# no spare in a keep-out after legalising
foreach blockage [$block getBlockages] {
  set keepout [$blockage getBBox]
  foreach inst $spares {
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] &&
        [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
      error "spare cells: [$inst getName] lies in a keep-out"
    }
  }
}

# farthest point of the area from a group's centre, on a 1 um raster
proc farthest {centres left bottom right top} {
  set worst 0.0
  for {set x $left} {$x <= $right} {set x [expr {$x + 1.0}]} {
    for {set y $bottom} {$y <= $top} {set y [expr {$y + 1.0}]} {
      set nearest Inf
      foreach {centre_x centre_y} $centres {
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$distance < $nearest} { set nearest $distance }
      }
      if {$nearest > $worst} { set worst $nearest }
    }
  }
  return $worst
}

set report [open $stage_dir/spare.rpt w]
puts $report [format "%-12s %8s %8s %8s %6s" group x y moved cells]
set centres {}
set area 0.0
foreach entry $groups {
  lassign $entry group point_x point_y cells
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set centre_x [um [expr {$sum_x / [llength $cells]}]]
  set centre_y [um [expr {$sum_y / [llength $cells]}]]
  lappend centres $centre_x $centre_y
  set moved [expr {hypot($centre_x - [um $point_x], $centre_y - [um $point_y])}]
  puts $report [format "%-12s %8.2f %8.2f %8.2f %6d" $group $centre_x $centre_y $moved [llength $cells]]
}
set worst [farthest $centres [um $left] [um $bottom] [um $right] [um $top]]
set summary [format "spare cells: %d groups, %d cells, %.2f um2, %.2f%% of the %.1f um2 of placed cells; grid %d x %d at %.2f x %.2f um, no point farther than %.1f um from a group" \
  [llength $groups] [llength $spares] $area [expr {100.0 * $area / $placed_area}] $placed_area \
  $grid_columns $grid_rows [um $step_x] [um $step_y] $worst]
puts $report $summary
close $report
puts $summary
set held [llength [get_cells -quiet ${spare_prefix}*]]
if {$held != [llength $spares]} { error "spare cells: $held found under ${spare_prefix}*, [llength $spares] placed" }

report_cell_usage > $stage_dir/cells.rpt

save_stage spare
