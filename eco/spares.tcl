set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set touched {}
set used {}

# registers by the RTL's names, without the escapes and the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] -> rtl_name]} {
    dict set registers $rtl_name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} { error "eco: no register $name" }
  return [dict get $::registers $name]
}

# A register's output net. Every plan below is written for flops that give only QN.
proc register_output {name} {
  foreach term [[register $name] getITerms] {
    if {![$term isOutputSignal]} continue
    if {[[$term getMTerm] getName] ne "QN"} { error "eco: $name drives from [[$term getMTerm] getName], not QN" }
    return [$term getNet]
  }
  error "eco: $name has no output"
}

proc register_input {name pin} {
  set term [[register $name] findITerm $pin]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "eco: $name/$pin is not connected" }
  return $term
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  error "eco: net [$net getName] has no driver"
}

proc centre {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# point amid the pins that a new gate will join
proc amid {terms} {
  set x 0
  set y 0
  foreach term $terms {
    lassign [centre $term] term_x term_y
    incr x $term_x
    incr y $term_y
  }
  set count [llength $terms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The nearest spare of a master whose inputs all still sit on its group's tie nets.
proc nearest_spare {master point} {
  global block spare_prefix used
  lassign $point x y
  set best ""
  foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne $master || [lsearch -exact $used $inst] >= 0} continue
    set free 1
    foreach term [$inst getITerms] {
      if {![$term isInputSignal]} continue
      set net [$term getNet]
      if {$net eq "NULL" || !([string match ${spare_prefix}*_low [$net getName]] ||
                              [string match ${spare_prefix}*_high [$net getName]])} { set free 0 }
    }
    if {!$free} continue
    lassign [centre [lindex [$inst getITerms] 0]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  if {$best eq ""} { error "eco: no free spare $master" }
  lassign $best distance inst
  lappend used $inst
  return $inst
}

# Spares, their tie nets and the repairs' cells may be under dont_touch, which bars any new
# connection. It is lifted for the move alone.
proc move_pin {term net} {
  global touched
  set inst [$term getInst]
  set old [$term getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      lappend held $object
      $object setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    lappend touched $old
    $term disconnect
  }
  $term connect $net
  lappend touched $net
  foreach object $held { $object setDoNotTouch 1 }
}

# A spare of the master nearest the pins that it will join, its inputs taken off the tie nets by
# pin name, and its output on a new net. The spare's other inputs stay tied.
proc spare_gate {master output_name inputs {sinks {}}} {
  global block dbu
  set terms $sinks
  foreach {pin net} $inputs { lappend terms [driver $net] }
  set point [amid $terms]
  set inst [nearest_spare $master $point]
  foreach {pin net} $inputs { move_pin [$inst findITerm $pin] $net }
  set output [odb::dbNet_create $block $output_name]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { move_pin $term $output }
  }
  lassign [centre [lindex [$inst getITerms] 0]] spare_x spare_y
  lassign $point x y
  puts [format "eco: spare %s (%s) at %.2f %.2f um drives %s, %.2f um from its pins" [$inst getName] $master \
    [expr {double($spare_x) / $dbu}] [expr {double($spare_y) / $dbu}] $output_name \
    [expr {double(abs($spare_x - $x) + abs($spare_y - $y)) / $dbu}]]
  return $output
}

# The tie nets lose their wires with the pins that left them, so they are routed anew too.
proc reroute_touched {route_layers} {
  global touched
  set nets [lsort -unique $touched]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [llength $nets] nets to reroute: [join [lmap net $nets { $net getName }] { }]"
  global_route -end_incremental
  detailed_route {*}$route_layers
  return [llength $nets]
}
