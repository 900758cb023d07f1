# supply grid: rails on M1 and M2, straps on M5 and M6, and the M6 straps are the block's supply pins
# that the top reaches from M7
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The straps sit at a 4.32 um pitch, closer than the kit's usual grid, to keep the static drop
# within the partition's 0.3% share.
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08 -snap_to_grid
# top-edge straps
# At the core's pitch the last M6 pair stands 3.8 um below the core's top edge, and the register
# files' clock buffers in the rows above it dropped 2.3 mV. One more pair runs 1.5 um below that edge.
set core_top [expr {double([[[ord::get_db_block] getCoreArea] dy]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -number_of_straps 1 \
  -starts_with POWER -offset [expr {$core_top - 1.5}] -snap_to_grid
# east-edge straps
# The core's width is a whole number of strap pitches, so the pair that would stand on its east edge
# is not drawn, and every row would run 4.3 um past the last M5 pair. One more pair runs 1.5 um
# inside that edge.
set core_right [expr {double([[[ord::get_db_block] getCoreArea] dx]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -number_of_straps 1 \
  -starts_with POWER -offset [expr {$core_right - 1.5}] -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# row-end straps
# The rows stop a halo short of each register file, and there a rail could run 4 um past the last
# strap. The tree's buffers at those ends dropped 3.5 mV, so every row end beside a macro that no core
# strap pair reaches within 0.9 um gets a pair of its own, 0.1 um inside the row, on M5 tracks.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridX]
set track_origin [lindex $tracks 0]
set track_step [expr {[lindex $tracks 1] - $track_origin}]
proc on_track {x origin step} { expr {$origin + $step * int(floor(double($x - $origin) / $step))} }

set strap_width [expr {round(0.12 * $dbu)}]
set strap_step [expr {round(0.192 * $dbu)}]
set strap_pitch [expr {round(4.32 * $dbu)}]
set pair_reach [expr {round(0.9 * $dbu)}]
set end_inset [expr {round(0.1 * $dbu)}]
set clearance [expr {round(0.12 * $dbu)}]
set half [expr {$strap_width / 2}]

# pairs of the core pitch, as pdngen snaps their first strap's centre down onto a track
set pairs {}
for {set centre [expr {[$core xMin] + round(1.08 * $dbu)}]} {$centre < [$core xMax]} {incr centre $strap_pitch} {
  set first [on_track $centre $track_origin $track_step]
  lappend pairs [list [expr {$first - $half}] [expr {$first + $strap_step + $half}]]
}

set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$core xMin]} { lappend row_ends [list [$box xMin] 1] }
  if {[$box xMax] < [$core xMax]} { lappend row_ends [list [$box xMax] -1] }
}

foreach end [lsort -unique $row_ends] {
  lassign $end x side
  set covered 0
  foreach pair $pairs {
    lassign $pair low high
    if {($side > 0 && $low >= $x && $high <= $x + $pair_reach) ||
        ($side < 0 && $high <= $x && $low >= $x - $pair_reach)} { set covered 1 }
  }
  if {$covered} continue
  if {$side > 0} {
    set first [expr {[on_track [expr {$x + $end_inset + $half - 1}] $track_origin $track_step] + $track_step}]
  } else {
    set first [on_track [expr {$x - $end_inset - $strap_step - $half}] $track_origin $track_step]
  }

  # step past a core pair that the new one would touch, into the row
  foreach pair $pairs {
    lassign $pair low high
    if {$first - $half < $high + $clearance && $first + $strap_step + $half > $low - $clearance} {
      if {$side > 0} {
        set first [expr {[on_track [expr {$high + $clearance + $half - 1}] $track_origin $track_step] + $track_step}]
      } else {
        set first [on_track [expr {$low - $clearance - $strap_step - $half}] $track_origin $track_step]
      }
    }
  }

  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -number_of_straps 1 \
    -starts_with POWER -offset [expr {double($first - [$core xMin]) / $dbu}]
  puts [format "power: row-end straps at %.3f um for the row end at %.3f um" \
    [expr {double($first) / $dbu}] [expr {double($x) / $dbu}]]
}

# The register files draw their current at the middle of their M4 rails, so the rails meet straps on
# M5 every 0.54 um over them. At the core's pitch of 4.32 um their pins dropped 7.8 mV (1.1%).
define_pdn_grid -name register_files -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.27
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen
