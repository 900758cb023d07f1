# The virus power is spread as current sinks over the partitions and the spine's taps, and the
# bumps' feed points are the only sources.
source $::env(LEVEL_SETTINGS)
set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
read_db $::env(START_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Sheet resistances in ohm per square follow the platform's per-length values at minimum width.
# M8 and M9 have none there and take 0.4, as at sign-off. Cuts are in ohm each.
set sheet {M1 1.27 M2 0.83 M3 0.65 M4 0.49 M5 0.46 M6 0.38 M7 0.40 M8 0.40 M9 0.40
           V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
dict for {layer ohms} $sheet { [$tech findLayer $layer] setResistance $ohms }

# virus power, in W
set die [$block getDieArea]
set die_mm2 [expr {[$die dx] * [$die dy] / double($units) / $units / 1e6}]
set total $virus_power
set macros [expr {6 * (4 * $vertex_macro_power + 4 * $tag_macro_power)}]
set cells [expr {$total - $macros}]
set top_share [expr {double($top_cells) / ($top_cells + 6 * $partition_cells)}]
set partition_power [expr {($macros + $cells * (1 - $top_share)) / 6.0}]
set spine_power [expr {$cells * $top_share}]
puts [format "virus power: %.1f mW over %.4f mm2, %.1f mW a partition, %.1f mW in the spine, %.0f mA at %.2f V" \
  [expr {1e3 * $total}] $die_mm2 [expr {1e3 * $partition_power}] [expr {1e3 * $spine_power}] \
  [expr {1e3 * $total / $supply_volts}] $supply_volts]

set spine_low [expr {[[[$block findInst u_source3] getBBox] yMax]}]
set spine_high [expr {[[[$block findInst u_source0] getBBox] yMin]}]
set sinks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set y [lindex [$inst getLocation] 1]
  if {$y > $spine_low && $y < $spine_high} { lappend sinks $inst }
}
foreach inst $sinks {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$spine_power / [llength $sinks]}]
}
foreach source {0 1 2 3 4 5} { set_pdnsim_inst_power -inst u_source$source -power $partition_power }
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# feed points, each a square of the strap's width on the strap, as pins of its net
set stream [open $::env(BUMPS) r]
set net ""
while {[gets $stream line] >= 0} {
  if {[regexp {^(VDD|VSS) = \[} $line -> name]} { set net $name }
  if {![regexp {\["(M\d)", ([\d.]+), ([\d.]+)\]} $line -> layer x y]} continue
  set port [$block findBTerm ${net}_bump]
  if {$port eq "NULL"} {
    set port [odb::dbBTerm_create [$block findNet $net] ${net}_bump]
    $port setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  }
  set pin [odb::dbBPin_create $port]
  set half [expr {round($m9_width / 2.0 * $units)}]
  set cx [expr {round($x * $units)}]
  set cy [expr {round($y * $units)}]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
    [expr {$cx + $half}] [expr {$cy + $half}]
  $pin setPlacementStatus FIRM
}
close $stream

foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $stage_dir/$net.voltage.csv
}
