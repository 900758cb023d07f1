# the top's final netlist linked on the partition's hand-off LEF and Liberty
set top $::env(LINK_TOP)
set partition $::env(LINK_PARTITION)
set failures {}
proc fail {text} { lappend ::failures $text }

read_lef $::env(LINK_TECH_LEF)
foreach lef [concat $::env(LINK_LEFS) $::env(LINK_PARTITION_LEF)] { read_lef $lef }
foreach lib [concat $::env(LINK_LIBS) $::env(LINK_PARTITION_LIB)] { read_liberty $lib }
read_verilog $::env(LINK_NETLIST)

# The reader only warns of a pin that the master lacks, so the link's messages are kept and read.
sta::redirect_string_begin
set linked [catch {link_design $top} error]
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp {^\[(WARNING|ERROR) } $line] && ![string match {*ORD-2011*} $line]} { fail "link: $line" }
}
if {$linked} {
  foreach text $failures { puts "handoff link: $text" }
  puts "handoff link: FAIL, the top does not link ($error)"
  exit 1
}

# every placed cell has a timing view, but for the cells without logic
set block [ord::get_db_block]
set unresolved {}
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq $partition} { incr copies }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [dict exists $unresolved $name]} continue
  if {[sta::find_liberty_cell $name] in {"" NULL}} { dict set unresolved $name 1 }
}
foreach name [dict keys $unresolved] { fail "no Liberty cell for $name" }
if {$copies != 6} { fail "$copies copies of $partition, not 6" }

# LEF pins against Liberty ports of the partition
set lef_pins {}
set master [[ord::get_db] findMaster $partition]
if {$master eq "NULL"} {
  fail "no LEF macro $partition"
} else {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend lef_pins [$mterm getName]
  }
}
set lib_pins [lmap port [get_lib_pins */$partition/*] { get_name $port }]
set lib_bits {}
foreach name $lib_pins {
  if {[lsearch -glob $lib_pins "$name\\\[*"] < 0} { lappend lib_bits $name }
}
foreach name $lef_pins {
  if {$name ni $lib_bits} { fail "LEF pin $name of $partition is not in its Liberty" }
}
foreach name $lib_bits {
  if {$name ni $lef_pins} { fail "Liberty pin $name of $partition is not in its LEF" }
}

# The database drops a netlist pin that the LEF lacks while the Liberty has it, without a word,
# so the partition pins are also read from the netlist's text.
set file [open $::env(LINK_NETLIST)]
set text [read $file]
close $file
set named {}
foreach {match inst body} [regexp -all -inline "\n\\s*$partition\\s+(\\S+)\\s*\\((\[^;\]*)\\);" $text] {
  foreach {match port} [regexp -all -inline {\.(\w+)\s*\(} $body] { dict set named $port $inst }
}
if {![dict size $named]} { fail "no pins of $partition found in the netlist" }
dict for {port inst} $named {
  if {$port ni $lef_pins && [lsearch -glob $lef_pins "$port\\\[*"] < 0} {
    fail "netlist pin $inst/$port is not in the LEF of $partition"
  }
}

set wired 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr wired
  }
}

puts "handoff link: $copies copies of $partition, [llength $lef_pins] signal pins each, $wired wired,\
  [llength [$block getInsts]] instances"
foreach text [lrange $failures 0 29] { puts "handoff link: $text" }
if {[llength $failures]} {
  puts "handoff link: FAIL, [llength $failures] faults"
  exit 1
}
puts "handoff link: PASS"
