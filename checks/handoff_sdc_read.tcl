# one hand-off SDC read on its level's final netlist
set sdc $::env(SDC_FILE)

foreach lib $::env(SDC_LIBS) { read_liberty $lib }
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_DESIGN)

set file [open $sdc]
set text [read $file]
close $file
set faults {}
# flat: it sources no file
foreach line [split $text "\n"] {
  if {[regexp {^\s*source\s} $line]} { lappend faults "sources another file: $line" }
}
set commands [llength [regexp -all -inline -line {^\s*[a-z_]+\s} $text]]

# the messages go to the report, which is kept and read
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp -nocase {^\s*(\[)?(warning|error)} $line]} { lappend faults $line }
}
if {$failed} { lappend faults "read_sdc stopped: $error" }

puts "handoff sdc: [file tail $sdc], $commands commands, [llength [all_clocks]] clocks"
foreach text [lrange $faults 0 29] { puts "handoff sdc: $text" }
if {[llength $faults]} {
  puts "handoff sdc: FAIL, [llength $faults] faults"
  exit 1
}
puts "handoff sdc: PASS"
