# Static drop of the top's grid at the sign-off's power, with each partition's current drawn
# along its supply pins.
#
# The sign-off's drop check feeds a hardened partition's whole current into one node at the
# middle of each of its supply pin shapes. The partition's pins are M6 straps across its whole
# width, and its cells draw their current all along them, so that check loads the top's grid at
# 20 points a partition. This check reads the same routed top, the same instance powers (the
# sign-off's power reports of both levels), the same bump feed points and the kit's sheet
# resistances, and leaves the spreading of a partition's current over every M6 to M7 crossing
# of its pins to the solver. It fails on a missing or unreadable input, on an instance power
# that names no instance, and on a drop over the specification's limit.

proc fail {message} {
  puts "TOP DROP FAIL: $message"
  exit 1
}

foreach name {DROP_DB DROP_TOP_POWER DROP_PARTITION_MW DROP_BUMPS DROP_LIMITS DROP_VOLTS DROP_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {DROP_DB DROP_TOP_POWER DROP_BUMPS DROP_LIMITS} {
  if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}
# a bad-input trial scales the partitions' power
set scale [expr {[info exists ::env(DROP_SCALE)] ? $::env(DROP_SCALE) : 1.0}]
set volts $::env(DROP_VOLTS)
set out $::env(DROP_DIR)
file mkdir $out

# the specification's limit, from the locked limits of the top
set limit ""
set stream [open $::env(DROP_LIMITS) r]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*$} $line -> value]} { set limit $value }
}
close $stream
if {$limit eq ""} { fail "no ir_drop_pct in $::env(DROP_LIMITS)" }

read_db $::env(DROP_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# the kit's sheet resistances in ohm per square and cut resistances in ohm, as the sign-off's
# drop check takes them; M8 and M9 have none in the platform and take 0.4
set sheet {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
           V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer ohms} $sheet { [$tech findLayer $layer] setResistance $ohms }

# instance powers: a tab-separated report with the instance first and the total in W last
proc read_powers {path} {
  set powers {}
  set stream [open $path r]
  if {[gets $stream header] < 0 || [lindex [split $header "\t"] 0] ne "instance"} {
    fail "$path has no header line"
  }
  set number 1
  while {[gets $stream line] >= 0} {
    incr number
    set fields [split $line "\t"]
    set total [lindex $fields end]
    if {[llength $fields] < 3 || ![string is double -strict $total]} { fail "$path line $number: $line" }
    lappend powers [lindex $fields 0] $total
  }
  close $stream
  return $powers
}

set top_total 0.0
set unmatched 0
set set_count 0
foreach {name watts} [read_powers $::env(DROP_TOP_POWER)] {
  if {[string match u_source? $name]} continue
  if {$watts == 0.0} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
  if {$inst eq "NULL"} { incr unmatched; continue }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set top_total [expr {$top_total + $watts}]
  incr set_count
}
if {$unmatched} { fail "$unmatched instance powers of the top name no instance" }

# a partition's power is its own sign-off figure, register files included
if {![string is double -strict $::env(DROP_PARTITION_MW)]} { fail "partition power '$::env(DROP_PARTITION_MW)' is no number" }
set partition_power [expr {$::env(DROP_PARTITION_MW) * 1e-3 * $scale}]
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pxb_source"} continue
  set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
  incr partitions
}
if {$partitions != 6} { fail "found $partitions partitions, not 6" }
puts [format "power: %.2f mW in %d top cells, %.2f mW in each of %d partitions (scale %s), %.1f mW in all" \
  [expr {1e3 * $top_total}] $set_count [expr {1e3 * $partition_power}] $partitions $scale \
  [expr {1e3 * ($top_total + $partitions * $partition_power)}]]

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# bump feed points: squares of the M9 strap's width on the straps, as pins of their net
set half [expr {round(0.8 * $units)}]
set stream [open $::env(DROP_BUMPS) r]
set net ""
set points {VDD 0 VSS 0}
while {[gets $stream line] >= 0} {
  if {[regexp {^(VDD|VSS) = \[} $line -> name]} { set net $name; continue }
  if {![regexp {\["(M\d)", ([\d.]+), ([\d.]+)\]} $line -> layer x y]} continue
  if {$net eq ""} { fail "feed point before a net in $::env(DROP_BUMPS)" }
  set port [$block findBTerm ${net}_bump]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create [$block findNet $net] ${net}_bump]
    $port setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  }
  set pin [odb::dbBPin_create $port]
  set cx [expr {round($x * $units)}]
  set cy [expr {round($y * $units)}]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
    [expr {$cx + $half}] [expr {$cy + $half}]
  $pin setPlacementStatus FIRM
  dict incr points $net
}
close $stream
foreach net {VDD VSS} {
  if {[dict get $points $net] == 0} { fail "no feed point for $net in $::env(DROP_BUMPS)" }
}

set report [open $out/report.txt w]
puts $report "Top static drop with each partition's current along its pins, [format %.2f $volts] V"
set status 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv
  set worst ""
  set worst_drop -1.0
  set stream [open $out/$net.voltage.csv r]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields 5]
    if {![string is double -strict $voltage]} { fail "$net.voltage.csv: $line" }
    set drop [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
    if {$drop > $worst_drop} { set worst_drop $drop; set worst $fields }
  }
  close $stream
  if {$worst eq ""} { fail "$net.voltage.csv has no node" }
  set pct [expr {100.0 * $worst_drop / $volts}]
  set verdict [expr {$pct <= $limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} { set status 1 }
  set line [format "%s: %.3f%% (%.1f mV) at %s (%s, %s), limit %s%%: %s" $net $pct [expr {1e3 * $worst_drop}] \
    [lindex $worst 0] [lindex $worst 3] [lindex $worst 4] $limit $verdict]
  puts $line
  puts $report $line
}
close $report
puts [expr {$status ? "TOP DROP FAIL" : "TOP DROP PASS"}]
exit $status
