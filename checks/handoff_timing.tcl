# the routed partition's timing at a sample of its ports, in ps, in the terms of its Liberty view
set design $::env(TIMING_DESIGN)

foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_verilog $::env(TIMING_NETLIST)
link_design $design

# The tree is not flagged as built, so the port budgets come without a reference pin and can be
# replaced below. OpenSTA cannot replace a delay that has one.
read_sdc $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)
set_propagated_clock [all_clocks]
# the reader of the view adds its own uncertainty
set_clock_uncertainty 0 [all_clocks]
# Ports are timed against the first clock; ports of any other clock are left out by TIMING_SKIP.
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set clock_pins {}
foreach each [all_clocks] {
  foreach pin [get_property $each sources] { lappend clock_pins [get_full_name $pin] }
}

# every scalar port, and the first, middle and last bit of each bus
proc sample {ports} {
  set buses {}
  set taken {}
  foreach port $ports {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[(\d+)\]$} $name match bus bit]} {
      dict lappend buses $bus [list $bit $port]
    } else {
      lappend taken $port
    }
  }
  dict for {bus bits} $buses {
    set bits [lsort -integer -index 0 $bits]
    foreach index [lsort -unique -integer [list 0 [expr {[llength $bits] / 2}] [expr {[llength $bits] - 1}]]] {
      lappend taken [lindex $bits $index 1]
    }
  }
  return $taken
}

set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_pins} { lappend inputs $port }
}
set inputs [sample $inputs]
set outputs [sample [all_outputs]]

# A Liberty view holds a port's arcs without the constraints' exceptions (a multicycle, a bound
# that ignores clock latency), which the hand-off SDC gives its reader, so the two can't be
# compared at such a port. TIMING_SKIP names those and the ports of other clocks (glob patterns),
# and each one left out is printed.
set skip_patterns [expr {[info exists ::env(TIMING_SKIP)] ? $::env(TIMING_SKIP) : {}}]
proc skipped {name} {
  foreach pattern $::skip_patterns { if {[string match $pattern $name]} { return 1 } }
  return 0
}
foreach list {inputs outputs} {
  set kept {}
  foreach port [set $list] {
    set name [get_full_name $port]
    if {[skipped $name]} { puts "handoff timing: left out $name" } else { lappend kept $port }
  }
  set $list $kept
}
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs

# worst path of each group from or to a port, for one edge at the port
proc worst {direction port side edge} {
  find_timing_paths -path_delay $side -${edge}_$direction $port -group_path_count 1 -endpoint_path_count 1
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
foreach port $outputs {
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
puts "handoff timing: $lines figures of [llength $inputs] inputs and [llength $outputs] outputs"
