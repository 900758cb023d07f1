# the partition's supply pins as abutting pieces, each holding one whole crossing of the top's M7 strap
source $::env(LEVEL_SETTINGS)
set partition $::env(PIECES_PARTITION)
set failures {}
proc fail {text} { lappend ::failures $text }

read_lef $::env(PIECES_TECH_LEF)
read_lef $::env(PIECES_LEF)
set master [[ord::get_db] findMaster $partition]
if {$master eq "NULL"} {
  puts "handoff pieces: FAIL, no LEF macro $partition"
  exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set half [expr {round($top_strap_width / 2.0 * $units)}]
set pitch [expr {round($top_strap_pitch * $units)}]

set total 0
foreach net {VSS VDD} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    fail "no $net pin"
    continue
  }
  set phase [expr {round($top_strap_phase * $units)}]
  if {$net eq "VDD"} { incr phase [expr {round(($top_strap_width + $top_strap_spacing) * $units)}] }

  # pieces by strap, a strap being one track of the pin layer
  set straps {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        fail "$net has a shape on [[$box getTechLayer] getName]"
        continue
      }
      dict lappend straps "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
    }
  }
  if {![dict size $straps]} { fail "$net has no shape on $supply_pin_layer" }

  dict for {track pieces} $straps {
    set pieces [lsort -integer -index 0 $pieces]
    set where [format "%s strap at y = %.3f um" $net [expr {[lindex $track 0] / double($units)}]]
    if {[llength $pieces] < 2} { fail "$where is one whole shape" }
    foreach left [lrange $pieces 0 end-1] right [lrange $pieces 1 end] {
      if {[lindex $left 1] != [lindex $right 0]} { fail "$where: pieces do not abut at [lindex $left 1]" }
    }
    foreach piece $pieces {
      lassign $piece x0 x1
      set inside 0
      for {set c [expr {$phase - $pitch * (($phase - $x0) / $pitch + 1)}]} {$c - $half < $x1} {incr c $pitch} {
        if {$c + $half <= $x0 || $c - $half >= $x1} continue
        if {$c - $half < $x0 || $c + $half > $x1} {
          fail [format "%s: the M7 strap at x = %.3f um crosses a piece edge" $where [expr {$c / double($units)}]]
        } else {
          incr inside
        }
      }
      if {$inside != 1} {
        fail [format "%s: piece %.3f to %.3f um holds %d crossings" $where \
          [expr {$x0 / double($units)}] [expr {$x1 / double($units)}] $inside]
      }
    }
    incr total [llength $pieces]
  }
  puts "handoff pieces: $net, [dict size $straps] straps"
}

puts "handoff pieces: $total pieces"
foreach text [lrange $failures 0 29] { puts "handoff pieces: $text" }
if {[llength $failures]} {
  puts "handoff pieces: FAIL, [llength $failures] faults"
  exit 1
}
puts "handoff pieces: PASS"
