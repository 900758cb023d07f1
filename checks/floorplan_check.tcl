# exits 1 when the placed block breaks a target of its level's settings
source $::env(LEVEL_SETTINGS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $extra_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failures {}
proc fail {text} { lappend ::failures $text }
proc um {value} { expr {$value / double($::dbu)} }

set die [$block getDieArea]
set core [$block getCoreArea]

# utilization of the core by cells, taps and macros
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {$used / (double([$core dx]) * [$core dy])}]

# The floorplan stage's netlist gives the starting utilization, and nothing is placed yet.
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "floorplan"} {
  lassign $utilization_limits low high
  puts [format "floorplan check: starting utilization %.2f%% (%.1f um2 of cells, taps, end caps and macros on a %.1f um2 core)" \
    [expr {100 * $utilization}] [expr {$used / $dbu / $dbu}] [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
  if {$utilization < $low || $utilization > $high} {
    puts [format "FAIL starting utilization %.2f%% outside %.1f to %.1f%%" [expr {100 * $utilization}] \
      [expr {100 * $low}] [expr {100 * $high}]]
    exit 1
  }
  puts "floorplan check: pass"
  exit 0
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { fail "[$inst getName] is not placed" }
}
lassign $placed_utilization_limits low high
if {$utilization < $low || $utilization > $high} {
  fail [format "placed utilization %.3f outside %.2f to %.2f" $utilization $low $high]
}

# macros: pins west or east, a soft keep-out of pin_edge_room on the pin edge, and no cell in their halo
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend keepouts [$blockage getBBox] }
}
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  set box [$macro getBBox]
  if {$orient ni {R0 MY MX R180}} { fail "$name is turned ($orient), so its pins leave the west or east edge" }
  set pins_west [expr {$orient in {R0 MX}}]
  set edge [expr {$pins_west ? [$box xMin] : [$box xMax]}]
  set covered 0
  foreach keepout $keepouts {
    set width [um [expr {[$keepout xMax] - [$keepout xMin]}]]
    set touches [expr {$pins_west ? [$keepout xMax] == $edge : [$keepout xMin] == $edge}]
    if {$touches && $width >= $pin_edge_room - 0.01 && [$keepout yMin] <= [$box yMin] && [$keepout yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  if {!$covered} { fail "$name has no keep-out of $pin_edge_room um on its pin edge" }
  set halo [expr {round($macro_halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      fail "[$inst getName] lies in the halo of $name"
    }
  }
}

# ports: geometry north, spine south with clk at the middle, scan chains west to east, all on signal layers
proc side {box} {
  global die
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  return inside
}
set pin_layers [list $pin_layer_horizontal $pin_layer_vertical]
foreach port [$block getBTerms] {
  set name [$port getName]
  set boxes {}
  foreach pin [$port getBPins] { lappend boxes {*}[$pin getBoxes] }
  if {[$port getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} { fail "$name has a pin off $supply_pin_layer" }
    }
    continue
  }
  if {![llength $boxes]} {
    fail "$name has no pin"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $pin_layers} { fail "$name is on $layer" }
  switch -glob -- $name {
    geo_* { set wanted top }
    scan_in* { set wanted left }
    scan_out* { set wanted right }
    default { set wanted bottom }
  }
  if {[side $box] ne $wanted} { fail "$name is on the [side $box] edge, not the $wanted edge" }
  if {$wanted eq "bottom"} {
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {abs($centre - $middle) > $spine_pin_span / 2 * $dbu} {
      fail "$name is [format %.2f [um [expr {$centre - $middle}]]] um off the middle, outside the spine pin span"
    }
  }
  if {$name eq "clk"} {
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {abs($centre - $middle) > 2 * $dbu} { fail "clk is [format %.2f [um [expr {$centre - $middle}]]] um off the middle" }
  }
}

# supply wires stay within the block's layers
lassign [split $signal_layers -] lowest highest
set top_level [[[[ord::get_db] getTech] findLayer $highest] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} { fail "[$net getName] has a wire on [$layer getName]" }
    }
  }
}

# scan chains: follow each from scan_in[j] through SI and QN to scan_out[j]
# the next flop or port of a chain, through the buffers and inverters that repair put in
proc next_on_chain {net chain} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach port [$net getBTerms] {
      if {[$port getName] eq "scan_out\[$chain\]"} { return [list port $port] }
    }
    foreach term [$net getITerms] {
      set pin [[$term getMTerm] getName]
      set cell [[[$term getInst] getMaster] getName]
      if {$pin eq "SI"} { return [list flop [$term getInst]] }
      if {$pin eq "A" && [regexp {^(BUF|INV|HB|CKINV)} $cell]} {
        set out [[$term getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return {}
}
set complete 0
set most [llength [$block getInsts]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  while {$length < $most} {
    lassign [next_on_chain $net $chain] kind object
    if {$kind eq "port"} { set ended 1 }
    if {$kind ne "flop"} break
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {!$ended || $length == 0} {
    fail "scan chain $chain stops after $length flops"
  } else {
    incr complete
  }
}
if {[$block findBTerm scan_in\[$scan_chains\]] ne "NULL"} { fail "more scan ports than the $scan_chains chains" }

puts [format "floorplan check: placed utilization %.1f%%, %d macros, %d of %d scan chains complete" \
  [expr {100 * $utilization}] [llength $macros] $complete $scan_chains]
if {[llength $failures]} {
  foreach text [lrange $failures 0 49] { puts "FAIL $text" }
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: pass"
