source flow/common/open.tcl
source eco/spares.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
global_route -start_incremental

# kind parity check
# The one cell fed by the kind and its parity bit, directly or through buffers and inverters, whose
# output is their even parity, high while the check passes. Each net on the way is known with its
# polarity (the flops give QN).
set kind_bits {144 145 146}
set kind_nets [lmap bit $kind_bits { register_output "u_ingress.head\[$bit\]" }]
set polarity [dict create]
set queue {}
foreach net $kind_nets index {0 1 2} { lappend queue [list $net $index 1] }
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net index inverted
  if {[dict exists $polarity $net]} continue
  dict set polarity $net [list $index $inverted]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set master [[[$load getInst] getMaster] getName]
    if {![regexp {^(INV|BUF|HB)} $master kind]} continue
    foreach term [[$load getInst] getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend queue [list [$term getNet] $index [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      }
    }
  }
}
set kind_good ""
set seen {}
dict for {net entry} $polarity {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[lsearch -exact $seen $inst] >= 0} continue
    lappend seen $inst
    set pins {}
    set bits {}
    set others 0
    foreach term [$inst getITerms] {
      if {![$term isInputSignal]} continue
      if {[dict exists $polarity [$term getNet]]} {
        lappend pins [[$term getMTerm] getName] {*}[dict get $polarity [$term getNet]]
        lappend bits [lindex [dict get $polarity [$term getNet]] 0]
      } else {
        incr others
      }
    }
    if {$others || [lsort -unique $bits] ne {0 1 2} || [llength $bits] != 3} continue
    set master [[$inst getMaster] getName]
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      set function [get_property [lindex [get_lib_pins */$master/[[$term getMTerm] getName]] 0] function]
      set test [string map {* && + ||} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)}]]
      set parity 1
      for {set word 0} {$word < 8} {incr word} {
        foreach {pin index inverted} $pins { set value($pin) [expr {(($word >> $index) & 1) ^ $inverted}] }
        set even [expr {!(($word ^ ($word >> 1) ^ ($word >> 2)) & 1)}]
        if {[expr $test] != $even} { set parity 0 }
      }
      if {$parity} { lappend kind_good [$term getNet] }
    }
  }
}
if {[llength $kind_good] != 1} { error "eco: [llength $kind_good] nets carry the kind parity check" }
set kind_good [lindex $kind_good 0]
set kind_loads {}
foreach term [$kind_good getITerms] {
  if {[$term isInputSignal]} { lappend kind_loads $term }
}
puts "eco: kind parity check on [$kind_good getName], [llength $kind_loads] loads"

# reserved field, bits 127:112 of the head beat
# Each half is cleared when all its complements are high: NAND pairs and a NOR, AND pairs (an AO
# gate with its other inputs left tied low) and an AND of them, and a NAND of the two.
for {set bit 0} {$bit < 16} {incr bit} {
  set field($bit) [register_output "u_ingress.head\[[expr {112 + $bit}]\]"]
}
foreach {low high} {0 7 8 15} {
  set a [spare_gate NAND2x1_ASAP7_75t_R reserved_set_${low}_[expr {$low + 1}] \
    [list A $field($low) B $field([expr {$low + 1}])]]
  set b [spare_gate NAND2x1_ASAP7_75t_R reserved_set_[expr {$low + 2}]_[expr {$low + 3}] \
    [list A $field([expr {$low + 2}]) B $field([expr {$low + 3}])]]
  set lower [spare_gate NOR2x1_ASAP7_75t_R reserved_clear_${low}_[expr {$low + 3}] [list A $a B $b]]
  set c [spare_gate AO22x1_ASAP7_75t_R reserved_clear_[expr {$low + 4}]_[expr {$low + 5}] \
    [list A1 $field([expr {$low + 4}]) A2 $field([expr {$low + 5}])]]
  set d [spare_gate AO22x1_ASAP7_75t_R reserved_clear_[expr {$low + 6}]_[expr {$low + 7}] \
    [list A1 $field([expr {$low + 6}]) A2 $field([expr {$low + 7}])]]
  set upper [spare_gate AO21x1_ASAP7_75t_R reserved_clear_[expr {$low + 4}]_$high [list A1 $c A2 $d]]
  set half($low) [spare_gate NAND2x1_ASAP7_75t_R reserved_set_${low}_$high [list A $lower B $upper] $kind_loads]
}

# triangle kind, kind 1
set kind_high [spare_gate INVx2_ASAP7_75t_R head_kind_1 [list A [lindex $kind_nets 1]]]
set triangle [spare_gate NOR2x1_ASAP7_75t_R head_triangle [list A [lindex $kind_nets 0] B $kind_high] $kind_loads]

# The loads of the kind parity check take it cleared by a triangle's nonzero field.
set reserved [spare_gate AO22x1_ASAP7_75t_R reserved_field_error \
  [list A1 $triangle A2 $half(0) B1 $triangle B2 $half(8)] $kind_loads]
set kind_bad [spare_gate INVx2_ASAP7_75t_R kind_parity_error [list A $kind_good] $kind_loads]
set sequence [spare_gate NOR2x1_ASAP7_75t_R kind_and_reserved_good [list A $reserved B $kind_bad] $kind_loads]
foreach term $kind_loads { move_pin $term $sequence }

# routes of the touched nets alone, on the signal layers
set route_layers [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
set planned [reroute_touched $route_layers]
set out [open $stage_dir/rerouted.txt w]
foreach net [lsort -unique $touched] { puts $out [$net getName] }
close $out
puts "eco: $planned nets planned, [llength $used] spares used"

puts "eco: [wiring_faults] wiring faults"
detailed_route {*}$route_layers -check_only -output_drc $stage_dir/drc.rpt
check_placement

# Timing sees the extracted wires only once they are read back as parasitics.
extract_parasitics -ext_model_file $rules -exact
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
report_timing_summary $stage_dir/summary.rpt
# the new gates' paths, and the reserved-field flops' own paths, which carry the new loads
set changed [get_nets {reserved_* head_kind_1 head_triangle kind_*}]
set field_outputs [lmap bit [lsort -integer [array names field]] { $field($bit) getName }]
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -through $changed -group_path_count 8 -format full_clock_expanded \
    > $stage_dir/changed_${corner}_setup.rpt
  report_checks -path_delay min -scenes $corner -through $changed -group_path_count 8 -format full_clock_expanded \
    > $stage_dir/changed_${corner}_hold.rpt
  report_checks -path_delay max -scenes $corner -through [get_nets $field_outputs] -group_path_count 8 \
    -format full_clock_expanded > $stage_dir/field_${corner}_setup.rpt
}
save_stage revision_b
