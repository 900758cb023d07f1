# setup and hold slack at the partitions' geometry pins, at one corner, in the sign-off's timing
foreach lib [concat $::env(PORT_LIBS) $::env(MACRO_LIBS) $::env(PORT_PARTITION_LIB)] { read_liberty $lib }
read_verilog $::env(PORT_NETLIST)
link_design merida_pxb
read_spef $::env(PORT_SPEF)

set ::clock_tree_built 1
read_sdc constraints/merida_pxb/func.sdc
set_propagated_clock [all_clocks]

set out [open $::env(PORT_SLACK) w]
foreach pin [get_pins {u_source*/geo_*}] {
  if {[get_property $pin direction] ne "input"} continue
  puts $out [format "%s %.2f %.2f" [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $out
