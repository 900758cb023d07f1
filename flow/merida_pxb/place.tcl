source flow/common/open.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($units)}]
set spine_low [expr {[[[$block findInst u_source3] getBBox] yMax] / double($units)}]
set spine_high [expr {[[[$block findInst u_source0] getBBox] yMin] / double($units)}]

# The spine's register stages are set down before global placement and held there through it.
# Each column register stands at the spine edge across from the partition pin that it
# serves, and each edge register beside its port pin. The centre stages, arbiter and crossbar
# are left to the placer, which draws them to the middle between the columns and both ends.
proc sequential {inst} {
  foreach term [$inst getITerms] { if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] eq "CLK"} { return 1 } }
  return 0
}
# x of the partition pin that a register reaches, directly or through one gate; the clock and
# other wide nets are passed over
proc partition_pin_x {inst depth} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[[$neighbour getMaster] getName] eq "pxb_source"} {
        set box [$other getBBox]
        return [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      if {$depth > 0 && ![sequential $neighbour]} {
        set x [partition_pin_x $neighbour [expr {$depth - 1}]]
        if {$x ne ""} { return $x }
      }
    }
  }
  return ""
}

set held {}
set centre_count [dict create]
set column_count [dict create]
set edge_count [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![sequential $inst]} continue
  if {[regexp {^u_column_stage(\d)\.} $name -> source]} {
    set x [partition_pin_x $inst 1]
    if {$x eq ""} continue
    dict incr column_count $source
    set row [dict get $column_count $source]
    set offset [expr {$stage_offset + ($row % 3) * 0.54}]
    set y [expr {$source < 3 ? $spine_high - $offset : $spine_low + $offset}]
    $inst setLocation $x [expr {round($y * $units)}]
  } elseif {[regexp {^u_centre_stage(\d)\.} $name -> source]} {
    dict incr centre_count $source
    lappend centre_registers($source) $inst
    continue
  } elseif {[regexp {^u_output_((ras|lnk)\d)\.(port_(\w+)(\[\d+\])?|credit_return)} $name -> output kind \
              register field bit]} {
    # the credit register samples the credit pin, so it stands there too
    if {$register eq "credit_return"} { set field credit }
    set port [$block findBTerm ${output}_$field$bit]
    if {$port eq "NULL"} continue
    set box [$port getBBox]
    dict incr edge_count $output
    set row [dict get $edge_count $output]
    set inward [expr {$stage_offset + ($row % 4) * 1.5}]
    set x [expr {$kind eq "ras" ? $die_width - $inward - 1.5 : $inward}]
    $inst setLocation [expr {round($x * $units)}] [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    continue
  }
  $inst setPlacementStatus FIRM
  lappend held $inst
}
# The centre registers stand in six bands about the middle of the spine, one a source,
# sources 0 to 2 north of the middle and 3 to 5 south of it.
set die_centre [expr {$die_width / 2.0}]
set spine_middle [expr {($spine_low + $spine_high) / 2.0}]
foreach source [lsort [array names centre_registers]] {
  set registers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $centre_registers($source)]
  set band [expr {$source < 3 ? $spine_middle + $centre_band_pitch * (3 - $source) : $spine_middle - $centre_band_pitch * ($source - 2)}]
  set step [expr {2.0 * $centre_half_width / [llength $registers]}]
  set index 0
  foreach inst $registers {
    set x [expr {$die_centre - $centre_half_width + $index * $step}]
    set y [expr {$band + ($index % 3) * 0.54}]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr index
  }
}
puts "spine registers held: [llength $held]"

# A site of room on each side of every cell spreads the crossbar, whose muxes crowd the
# horizontal layers at the middle of the spine.
set_placement_padding -global -left $cell_padding -right $cell_padding
global_placement -density $place_density
source flow/merida_pxb/scan_stitch.tcl
buffer_ports
global_placement -density $place_density -timing_driven -incremental
foreach inst $held { $inst setPlacementStatus PLACED }

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
source flow/merida_pxb/spine_straps.tcl

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 > $stage_dir/hold.rpt
report_wns > $stage_dir/summary.rpt
report_tns >> $stage_dir/summary.rpt
report_worst_slack -max >> $stage_dir/summary.rpt
report_worst_slack -min >> $stage_dir/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_cell_usage > $stage_dir/cells.rpt

save_stage place
