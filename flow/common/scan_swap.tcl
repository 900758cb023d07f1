# Scan swap: every functional flop becomes its scan twin (DFFHQNxN to SDFHxN, same pins and QN),
# with SE on the scan enable. SI stays open until the chains are stitched after global placement.
# Flops that match scan_excluded (the synchronizers) keep their plain cell.
set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $enable_net
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept left out"
