# spine hot spots
# Every column of the spine between two M7 pairs whose placed cells take more than
# spine_strap_ratio times the spine's mean cell area gets one more pair midway, over the spine
# only. The pair joins the rails below at each row and M8 above, so that the rails there run half
# as far to a via stack. The pairs stop at the partitions' edges, whose supply-pin pieces expect
# the regular pitch alone.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set spine_bottom [[[$block findInst u_source3] getBBox] yMax]
set spine_top [[[$block findInst u_source0] getBBox] yMin]
set core [$block getCoreArea]

set pitch [expr {round($top_strap_pitch * $units)}]
set pair_step [expr {round(($top_strap_width + $top_strap_spacing) * $units)}]
set half_width [expr {round($top_strap_width / 2.0 * $units)}]
set first_x [lindex [[$block findInst u_source0] getLocation] 0]
set first_column [expr {$first_x + round($top_strap_phase * $units)}]
set first_column [expr {$first_column - $pitch * (($first_column - [$core xMin]) / $pitch)}]
set columns [expr {([$core xMax] - $first_column) / $pitch}]

# cell area of each column
set area [lrepeat $columns 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < $spine_bottom || $y > $spine_top} continue
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - $first_column) / $pitch}]
  if {$column < 0 || $column >= $columns} continue
  lset area $column [expr {[lindex $area $column] + double([$master getWidth]) * [$master getHeight]}]
}
set mean [expr {[tcl::mathop::+ {*}$area] / $columns}]

# straps on M7 tracks
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set track_origin [lindex $tracks 0]
set track_step [expr {[lindex $tracks 1] - $track_origin}]
proc nearest_track {x origin step} { expr {$origin + $step * round(double($x - $origin) / $step)} }

set hot {}
for {set column 0} {$column < $columns} {incr column} {
  set ratio [expr {[lindex $area $column] / $mean}]
  if {$ratio <= $spine_strap_ratio} continue
  set middle [expr {$first_column + $column * $pitch + $pitch / 2}]
  foreach net {VSS VDD} offset [list 0 $pair_step] {
    set x [nearest_track [expr {$middle + $offset}] $track_origin $track_step]
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $wire $m7 [expr {$x - $half_width}] $spine_bottom [expr {$x + $half_width}] $spine_top STRIPE
  }
  lappend hot [format "%.3f (%.2f)" [expr {$middle / double($units)}] $ratio]
}
puts "spine straps: [llength $hot] of $columns columns above [expr {$spine_strap_ratio}] times the mean: [join $hot {, }]"

define_pdn_grid -name spine_straps -existing
add_pdn_connect -grid spine_straps -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid spine_straps -layers {M7 M8}
pdngen
