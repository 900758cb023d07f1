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
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The register files draw their current at the middle of their M4 rails, so the rails meet straps on
# M5 every 0.54 um over them. At the core's pitch of 4.32 um their pins dropped 7.8 mV (1.1%).
define_pdn_grid -name register_files -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.27
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen
