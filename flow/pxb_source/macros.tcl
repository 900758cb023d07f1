# Register files. The vertex macros stand in back-to-back pairs against the outer (north) edge, on both
# sides of the ingress. The tag macros sit in a row in the middle, just below the vertex macros, in two
# facing pairs whose channels hold the lookup's compares. Each pin edge keeps pin_edge_room free for
# hold buffers.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}
set vertex [macros_of $block fakeregfile_128x64]
set tag [macros_of $block fakeregfile_64x64]
if {[llength $vertex] != 4 || [llength $tag] != 4} { error "expected four macros of each kind, found $vertex $tag" }

proc size_of {block name} {
  set master [[$block findInst $name] getMaster]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [size_of $block [lindex $vertex 0]] width vertex_height
lassign [size_of $block [lindex $tag 0]] tag_width tag_height
if {$tag_width != $width} { error "the macro row below assumes one width for both kinds" }

# snap down to the site and row grid
proc on_grid {value step} { expr {floor($value / $step + 1e-6) * $step} }

# vertex pairs: quarters 0 and 2 face the middle, quarters 1 and 3 the sides
set vertex_y [on_grid [expr {$core_h - $vertex_height}] $row_height]
set west_x $side_room
set east_x [on_grid [expr {$core_w - $side_room - 2 * $width}] $site_width]
set places [list \
  [lindex $vertex 1] $west_x R0 \
  [lindex $vertex 0] [expr {$west_x + $width}] MY \
  [lindex $vertex 2] $east_x R0 \
  [lindex $vertex 3] [expr {$east_x + $width}] MY]
foreach {name x orient} $places {
  place_macro -macro_name $name -location [list [expr {$core_x + $x}] [expr {$core_y + $vertex_y}]] -orientation $orient
}

# tag row: [0 MY] channel [1 R0][2 MY] channel [3 R0], centred
set row_width [expr {4 * $width + 2 * $tag_channel}]
set tag_x [on_grid [expr {($core_w - $row_width) / 2}] $site_width]
set tag_y [on_grid [expr {$vertex_y - 2 * $macro_halo - $tag_height}] $row_height]
set places [list \
  [lindex $tag 0] $tag_x MY \
  [lindex $tag 1] [expr {$tag_x + $width + $tag_channel}] R0 \
  [lindex $tag 2] [expr {$tag_x + 2 * $width + $tag_channel}] MY \
  [lindex $tag 3] [expr {$tag_x + 3 * $width + 2 * $tag_channel}] R0]
foreach {name x orient} $places {
  place_macro -macro_name $name -location [list [expr {$core_x + $x}] [expr {$core_y + $tag_y}]] -orientation $orient
}

# soft keep-outs at the pin edges: global placement leaves them to the later hold and repair buffers
foreach name [concat $vertex $tag] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set room [expr {round($pin_edge_room * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set x0 [expr {[$box xMin] - $room}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $room}]
  }
  set keepout [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $keepout setSoft
  $inst setPlacementStatus FIRM
}
