# ----------------------------------------------------------------------------
# pdn.tcl  Top grid, rails to M5, M8 and M9 mesh
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M6 and M7 straps, and the drops onto the partitions, follow in post_pdn.tcl
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.12 -offset 0.3
# Sign-off hands a partition's current to the middle of each of its M6 pin
# shapes. M8 at half the M9 pitch keeps the M7 run from there short.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.96 -pitch 5.12 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.96 -pitch 12.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Parameter memory: supply pins on M4, reached from the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}
