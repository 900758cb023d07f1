# The routed partition's own timing at its ports, as its Liberty view states it: setup and hold at each
# input and the clock-to-output delay of each output, in ps, at an ideal clk pin, zero input slew and no
# load. Written one line a port and figure for checks/handoff_liberty.py.
set design $::env(TIMING_DESIGN)

foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_verilog $::env(TIMING_NETLIST)
link_design $design

# The tree is not flagged as built, so the port budgets come without a reference pin and can be
# replaced below. OpenSTA cannot replace a delay that has one.
read_sdc $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)
set_propagated_clock [all_clocks]
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set clock_pins [lmap pin [get_property $clock sources] { get_full_name $pin }]

set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_pins} { lappend inputs $port }
}
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock [all_outputs]

# worst path of one kind from or to a port, or none
proc worst {direction port side edge} {
  set paths [find_timing_paths -path_delay $side -${edge}_$direction $port -group_path_count 1 -endpoint_path_count 1]
  set found {}
  foreach path $paths {
    if {[get_property $path endpoint] eq "" } continue
    lappend found $path
  }
  return $found
}

set out [open $::env(TIMING_OUT) w]
set lines 0
foreach port $inputs {
  set name [get_full_name $port]
  foreach {kind side} {setup max hold min} {
    foreach edge {rise fall} {
      set slacks [lmap path [worst from $port $side $edge] { get_property $path slack }]
      if {![llength $slacks]} continue
      set slack [tcl::mathfunc::min {*}$slacks]
      set value [expr {$kind eq "setup" ? $period - $slack : -$slack}]
      puts $out [format "%s %s %s %.2f" $name $kind $edge $value]
      incr lines
    }
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach {kind side} {late max early min} {
    foreach edge {rise fall} {
      set arrivals {}
      foreach path [worst to $port $side $edge] {
        lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
      }
      if {![llength $arrivals]} continue
      set value [expr {$side eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
      puts $out [format "%s %s %s %.2f" $name $kind $edge $value]
      incr lines
    }
  }
}
close $out
puts "handoff timing: $lines figures of [llength $inputs] inputs and [llength [all_outputs]] outputs"
