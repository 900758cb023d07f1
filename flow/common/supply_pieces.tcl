# The partition's supply-pin abstract, cut for the way the top connects to it.
#
# Each supply strap on the pin layer is one pin shape in the routed database. The top reaches it
# only where one of its M7 straps of the same rail crosses, so the abstract gives each strap as
# abutting pieces, one for each such crossing, cut midway between crossings. Every M6-to-M7 via
# array then lies whole inside one piece, and a solver that draws the partition's current at the
# middle of each pin shape draws it where the current passes between the levels. The metal and
# the GDS stay the same: only the pins of this session's database, which is not saved, change.
#
# cut_supply_pins LAYER: the crossings follow flow/common/supply_straps.tcl.
proc cut_supply_pins {layer_name} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  set half [expr {round($::top_strap_width / 2.0 * $units)}]
  set pitch [expr {round($::top_strap_pitch * $units)}]
  set pieces 0
  foreach net {VSS VDD} {
    set phase [expr {round($::top_strap_phase * $units)}]
    if {$net eq "VDD"} { incr phase [expr {round(($::top_strap_width + $::top_strap_spacing) * $units)}] }
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} { error "supply pieces: no $net pin" }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $layer_name} continue
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $shapes] == 0} { error "supply pieces: $net has no shape on $layer_name" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      if {$x1 - $x0 < $y1 - $y0} { error "supply pieces: $net shape $shape is not a horizontal strap" }
      # the crossings whose strap lies over this one, each whole
      set centres {}
      for {set c [expr {$phase - $pitch * (($phase - $x0) / $pitch + 1)}]} {$c - $half < $x1} {incr c $pitch} {
        if {$c + $half <= $x0 || $c - $half >= $x1} continue
        if {$c - $half < $x0 || $c + $half > $x1} {
          error "supply pieces: a $net M7 strap at [expr {$c / double($units)}] um overlaps the end of $shape"
        }
        lappend centres $c
      }
      if {[llength $centres] == 0} { error "supply pieces: no crossing over $net shape $shape" }
      set edges [list $x0]
      foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] { lappend edges [expr {($a + $b) / 2}] }
      lappend edges $x1
      set bpin [odb::dbBPin_create $bterm]
      foreach a [lrange $edges 0 end-1] b [lrange $edges 1 end] {
        odb::dbBox_create $bpin $layer $a $y0 $b $y1
        incr pieces
      }
      $bpin setPlacementStatus FIRM
    }
    puts [format "supply pieces: %s, %d straps" $net [llength $shapes]]
  }
  puts "supply pieces: $pieces pin pieces"
  return $pieces
}
