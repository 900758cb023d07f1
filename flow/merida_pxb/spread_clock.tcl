source flow/merida_pxb/clock_leaves.tcl

# spacing
# A leaf buffer closer than clock_leaf_spacing to one that stays is moved to the nearest point of
# a grid of one row pitch that keeps that distance from all of them and lies in the spine.
# Detailed placement then takes it to free sites there, so a spacing can come out a few sites short.
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set spacing [expr {round($clock_leaf_spacing * $units)}]
set reach [expr {int(ceil(2.0 * $spacing / $row_pitch))}]
set offsets {}
for {set column -$reach} {$column <= $reach} {incr column} {
  for {set row -$reach} {$row <= $reach} {incr row} {
    lappend offsets [list [expr {$column * $row_pitch}] [expr {$row * $row_pitch}] [expr {hypot($column, $row)}]]
  }
}
set offsets [lsort -real -index 2 $offsets]

proc clear_of {x y kept spacing} {
  foreach point $kept {
    if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) < $spacing} { return 0 }
  }
  return 1
}

set core [$block getCoreArea]
set low [expr {round($spine_low * $units)}]
set high [expr {round($spine_high * $units)}]
set kept {}
set moved 0
foreach inst $leaves {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set shift {0 0}
  foreach offset $offsets {
    lassign $offset dx dy
    if {[$box xMin] + $dx < [$core xMin] || [$box xMax] + $dx > [$core xMax]} continue
    if {[$box yMin] + $dy < $low || [$box yMax] + $dy > $high} continue
    if {[clear_of [expr {$x + $dx}] [expr {$y + $dy}] $kept $spacing]} {
      set shift [list $dx $dy]
      break
    }
  }
  lassign $shift dx dy
  if {$dx != 0 || $dy != 0} {
    lassign [$inst getLocation] left bottom
    $inst setLocation [expr {$left + $dx}] [expr {$bottom + $dy}]
    incr moved
  }
  lappend kept [list [expr {$x + $dx}] [expr {$y + $dy}]]
}

puts "leaf clock buffers: [llength $leaves], $moved moved to stand $clock_leaf_spacing um apart, $clock_leaf_padding sites free on each side"
