# top supply grid: rails on M1 and M2 in the top's rows, straps on M7, M8 and M9 over the whole
# die, joined to the partitions' M6 supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M7 pairs cross every partition at the places where its abstract has one supply-pin piece a
# crossing. Snapped to the routing grid, a pair stands up to half a track (32 nm) off its nominal
# place, which leaves each via array whole inside its piece. Pairs off the grid cost the spine
# 38 ps of setup and four times the overflow at global route.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($units)}]
set first_x [expr {[lindex [[[ord::get_db_block] findInst u_source0] getLocation] 0] / double($units)}]
set m7_offset [expr {fmod($first_x + $top_strap_phase - $core_left, $top_strap_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $top_strap_width -spacing $top_strap_spacing \
  -pitch $top_strap_pitch -offset $m7_offset -starts_with GROUND -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 2.0 -snap_to_grid

# M9 stands in pairs over the whole die, m9_pairs_per_bump to a bump pitch, so that every pad sees
# the same straps. The phase puts the pad's m9_pairs_per_pad straps of each rail wholly under it:
# the first VDD strap's centre stands m9_first_strap west of each bump column.
set pair_pitch [expr {$bump_pitch / $m9_pairs_per_bump}]
set column0 [lindex [bump_columns $die_width] 0]
set first [expr {$column0 - $m9_first_strap}]
set first [expr {$first - floor(($first - $core_left - $m9_width / 2.0) / $pair_pitch) * $pair_pitch}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$pair_pitch / 2.0 - $m9_width}] \
  -pitch $pair_pitch -offset [expr {$first - $core_left}] -starts_with POWER

# The V8 arrays, and the V6 arrays of the stacks down to the rails and to the partitions, are
# spread to the cut pitches that the kit's rules want, since the default packs them 34 nm apart.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name partitions -macro -cells pxb_source
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
