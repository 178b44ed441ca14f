# ras_slice power grid

read_db $::env(BUILD_DIR)/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Banks
# Each bank draws 5 mW through its M4 supply rails. With the core's M5
# straps at 5.4 um, two of a net crossed a bank, and the static drop at the
# far end of a rail was 1.505% (r1, limit 1.5%). The banks' own M5 straps
# stand at 1.8 um, four of a net a bank, and the core's stop at the halo.
define_pdn_grid -name banks -macro -cells fakeregfile_128x64 -orient {R0 MY} -halo {1.5 0.54 1.5 0.54}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(BUILD_DIR)/3_pdn.odb
