# Scan chains stitched again along the clock tree. Chain j keeps its ports and band j of the core,
# counted from the south, but the band is walked leaf by leaf of the tree, so that neighbours in a
# chain share their last clock buffer. Chains stitched by location alone crossed leaves at most
# flops, and their shift paths then held about 9,000 of the partition's 11,000 hold buffers.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set column [expr {round(3.0 * $dbu)}]

# the net that feeds the first flop of a chain, behind any port buffers
proc chain_head {block chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  while {1} {
    set next ""
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "SI"} { return $net }
      set master [[$term getInst] getMaster]
      if {[$term isInputSignal] && [string match BUF* [$master getName]]} {
        set next [[[$term getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} { error "scan restitch: no scan flop behind scan_in\[$chain\]" }
    set net $next
  }
}

# the input of the port buffer nearest the last flop of a chain
proc chain_tail {block chain} {
  set net [[$block findBTerm scan_out\[$chain\]] getNet]
  set tail ""
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set tail [$driver findITerm A]
    set net [$tail getNet]
  }
  if {$tail eq ""} { error "scan restitch: no buffer ahead of scan_out\[$chain\]" }
  return $tail
}

set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend heads [chain_head $block $chain]
  lappend tails [chain_tail $block $chain]
}

# every scan input leaves its old chain
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  [$inst findITerm SI] disconnect
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
}
set count [llength $flops]
set flops [lsort -integer -index 2 $flops]

proc serpentine {items column} {
  set keyed {}
  foreach item $items {
    lassign $item - x y
    set slot [expr {$x / $column}]
    lappend keyed [list $item $slot [expr {$slot % 2 ? -$y : $y}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  lmap item [lsort -integer -index 1 $keyed] { lindex $item 0 }
}

set groups_total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]

  # leaf groups, walked by their centres
  set members [dict create]
  foreach flop [lrange $flops $first $last] { dict lappend members [lindex $flop 3] $flop }
  set groups {}
  dict for {leaf group} $members {
    set sum_x 0
    set sum_y 0
    foreach flop $group {
      incr sum_x [lindex $flop 1]
      incr sum_y [lindex $flop 2]
    }
    set size [llength $group]
    lappend groups [list $group [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
  }
  incr groups_total [llength $groups]

  set previous [lindex $heads $chain]
  set step 0
  foreach group [serpentine $groups $column] {
    foreach flop [serpentine [lindex $group 0] $column] {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_leaf_${chain}_$step]
        $output connect $previous
      }
      incr step
    }
  }
  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $previous
}

# Buffers that only fed the old chains go. The spare cells' outputs are open as well, so whatever
# is under dont_touch stays.
set removed 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {(![string match BUF* $name] && ![string match INV* $name]) || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    lappend idle $inst
  }
  if {![llength $idle]} break
  foreach inst $idle {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    incr removed
  }
}
puts "scan restitch: $count flops in $scan_chains chains through $groups_total leaf groups, $removed idle buffers removed"
