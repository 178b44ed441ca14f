# ras_top power grid

read_db $::env(BUILD_DIR)/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# M9 straps are the unit's supply pins. At 21.6 um for M8 and M9 the
# static drop reached 4.95% at the output queue and 3.8% in the spine's
# top rows (r1). M8 at 5.4 um and M9 at 10.8 um, power-only layers both,
# carry the spine's current down to M7 within a few microns. The via
# arrays between M6 and M7 and between M8 and M9 are spread out, since
# pdngen's default cut spacing there breaks the V6 and V8 rules.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices
# The M7 straps cross each slice and drop onto its M6 supply pins. A slice
# draws 102 mW, and with the core's M7 straps at 10.8 um the drop at the
# slices' pins was 3.7% (r1). Their own M7 straps at 2.7 um bring it to
# 1.1% (sign-off, 0.8 um straps). M7 is at most 0.64 um wide (M7.W.2), so
# the straps are 0.64 um, 1.18% in our analyze_power_grid estimate. The spine's M5 and M6
# straps stop 1 um short of a slice at its sides, which owns those layers,
# but only 0.2 um below it, so that the M5 straps still cross the rails of
# the spine's top rows.
define_pdn_grid -name slices -macro -cells ras_slice -orient {R0} -halo {1.0 0.2 1.0 1.0}
add_pdn_stripe -grid slices -layer M7 -width 0.64 -spacing 0.3 -pitch 2.7 -offset 0.5
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# Queues
# Each queue macro draws 5 mW through its M4 rails. Their own M5 straps at
# 1.8 um, and M6 and M7 at 2.7 um, take it up to the M8 straps.
define_pdn_grid -name queues -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -orient {R0 MY} \
  -halo {1.5 0.54 1.5 0.54}
add_pdn_stripe -grid queues -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_stripe -grid queues -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid queues -layer M7 -width 0.544 -spacing 0.256 -pitch 2.7 -offset 0.5
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}
add_pdn_connect -grid queues -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid queues -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(BUILD_DIR)/3_pdn.odb
