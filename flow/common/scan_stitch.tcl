# Scan stitch by location, after a first global placement. The chain j runs from scan_in[j] on the
# west edge to scan_out[j] on the east edge through band j of the core, counted from the south, so the
# flops are sorted by y into equal bands and each band is walked west to east in columns of
# scan_column um, up and down in turn. SDFH has only QN, so every chain inverts at each flop.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set scan_column 3.0

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < $scan_chains} { error "scan stitch: only $count scan flops" }
set flops [lsort -integer -index 2 $flops]

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan stitch: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# the RTL ties the scan outputs low; their tie cells go
proc free_output {block net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
      odb::dbInst_destroy $driver
    }
  }
}

set column [expr {round($scan_column * $dbu)}]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set band {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set slot [expr {$x / $column}]
    set height [expr {$slot % 2 ? -$y : $y}]
    lappend band [list $inst $slot $height]
  }
  set band [lsort -integer -index 2 $band]
  set band [lsort -integer -index 1 $band]

  set previous [port_net $block scan_in\[$chain\]]
  set step 0
  foreach flop $band {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${chain}_$step]
      $output connect $previous
    }
    incr step
  }

  # the last flop drives the port through a buffer, so its functional loads keep their own net
  set out_net [port_net $block scan_out\[$chain\]]
  free_output $block $out_net
  set driver [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $out_net
  lappend lengths [llength $band]
}
puts "scan stitch: $count flops in $scan_chains chains of [lsort -integer -unique $lengths]"
