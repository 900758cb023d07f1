source flow/merida_pxb/open_corners.tcl
read_constraints_on_tree
source eco/spares.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
global_route -start_incremental

# IDCODE capture of bits 28 and 29
# The capture term of the identification code is the one input net that bit 28's next-state gate
# takes and bit 29's does not, once the register bits themselves are set aside. Bit 27, also 1 in
# both revisions, must take it too, and bit 30, 0 in both, must not.
proc next_state {bit} {
  return [driver [[register_input "u_tap.dr_shift\[$bit\]" D] getNet]]
}
proc gate_inputs {term} {
  set nets {}
  foreach input [[$term getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
  }
  return $nets
}
proc from_register {net} {
  set source [driver $net]
  set inst [$source getInst]
  if {[dict exists $::register_of $inst]} { return 1 }
  if {![string match INV* [[$inst getMaster] getName]]} { return 0 }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [dict exists $::register_of [[driver [$input getNet]] getInst]]} { return 1 }
  }
  return 0
}
set register_of [dict create]
for {set bit 0} {$bit < 32} {incr bit} { dict set register_of [register "u_tap.dr_shift\[$bit\]"] $bit }

set capture {}
foreach net [gate_inputs [next_state 28]] {
  if {[lsearch -exact [gate_inputs [next_state 29]] $net] >= 0 || [from_register $net]} continue
  lappend capture $net
}
if {[llength $capture] != 1} { error "eco: [llength $capture] candidate IDCODE capture nets" }
set capture [lindex $capture 0]
if {[lsearch -exact [gate_inputs [next_state 27]] $capture] < 0 ||
    [lsearch -exact [gate_inputs [next_state 30]] $capture] >= 0} {
  error "eco: [$capture getName] is not the IDCODE capture term of bits 27 to 30"
}
puts "eco: IDCODE capture on [$capture getName]"

# version field 1 to 2: bit 29 captures 1, bit 28 captures 0
set d29 [register_input "u_tap.dr_shift\[29\]" D]
set d28 [register_input "u_tap.dr_shift\[28\]" D]
set next29 [$d29 getNet]
set next28 [$d28 getNet]
set set29 [spare_gate AO21x1_ASAP7_75t_R idcode_version_29 [list A1 $capture A2 $capture B $next29] [list $d29]]
move_pin $d29 $set29
set inverse28 [spare_gate INVx2_ASAP7_75t_R idcode_version_28_n [list A $next28] [list $d28]]
set clear28 [spare_gate NOR2x1_ASAP7_75t_R idcode_version_28 [list A $inverse28 B $capture] [list $d28]]
move_pin $d28 $clear28

# routes of the touched nets alone, on the signal layers
lassign [split $signal_layers -] bottom_layer top_layer
set route_layers [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set planned [reroute_touched $route_layers]
set out [open $stage_dir/rerouted.txt w]
foreach net [lsort -unique $touched] { puts $out [$net getName] }
close $out
puts "eco: $planned nets planned, [llength $used] spares used"

puts "eco: [wiring_faults] wiring faults"
detailed_route {*}$route_layers -check_only -output_drc $stage_dir/drc.rpt
check_placement

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# Timing sees the extracted wires only once they are read back as parasitics.
extract_parasitics -ext_model_file $rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
report_worst_slack -max -digits 1 > $stage_dir/summary.rpt
report_worst_slack -min -digits 1 >> $stage_dir/summary.rpt
foreach corner {slow fast} {
  foreach net {idcode_version_29 idcode_version_28} {
    report_checks -path_delay max -scenes $corner -through [get_nets $net] -format full_clock_expanded \
      >> $stage_dir/changed_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -through [get_nets $net] -format full_clock_expanded \
      >> $stage_dir/changed_${corner}_hold.rpt
  }
}
save_stage revision_b
