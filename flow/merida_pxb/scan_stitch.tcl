# Top segment of each scan chain, stitched by location after the first global placement. In the
# netlist the last partition of the chains drives the scan_out ports directly. Chain j now leaves
# that partition at its scan_out[j] pin and runs through band j of the top's scan flops, counted
# from the north. It goes east along the band's north half from the pin's x, then west along the
# rest of the band to the scan_out[j] port on the west edge, so that no hop is long. SDFH has
# only QN, so the segment inverts at each flop as the partition's do.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < $scan_chains} { error "top scan stitch: only $count scan flops" }
set flops [lsort -integer -decreasing -index 2 $flops]

set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  # the partition's pin leaves the port's net for a net of its own
  set out_port [$block findBTerm scan_out\[$chain\]]
  set out_net [$out_port getNet]
  set partition_pin ""
  foreach term [$out_net getITerms] {
    if {[[[$term getInst] getMaster] getName] eq "pxb_source" && [$term isOutputSignal]} { set partition_pin $term }
  }
  if {$partition_pin eq ""} { error "top scan stitch: no partition drives scan_out\[$chain\]" }
  lassign [$partition_pin getAvgXY] found start_x
  $partition_pin disconnect
  set previous [odb::dbNet_create $block scan_top_${chain}_in]
  $partition_pin connect $previous

  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set members [lrange $flops $first $last]
  set middle [lindex $members [expr {[llength $members] / 2}] 2]
  set outbound {}
  set inbound {}
  foreach flop $members {
    lassign $flop inst x y
    if {$y >= $middle && $x >= $start_x} { lappend outbound $flop } else { lappend inbound $flop }
  }
  set band [concat [lsort -integer -index 1 $outbound] [lsort -integer -decreasing -index 1 $inbound]]

  set step 0
  foreach flop $band {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_top_${chain}_$step]
      $output connect $previous
    }
    incr step
  }

  # the last flop drives the port through a buffer, so its functional loads keep their own net
  set driver [odb::dbInst_create $block $buffer scan_top_out_buffer_$chain]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $out_net
  lappend lengths [llength $band]
}
puts "top scan stitch: $count flops in $scan_chains chains of [lsort -integer -unique $lengths]"
