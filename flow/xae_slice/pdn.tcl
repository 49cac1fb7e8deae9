# ----------------------------------------------------------------------------
# pdn.tcl  Partition grid, M1 rails, M5 and M6 straps, M6 pins
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps and pins follow in post_pdn.tcl
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.12 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The core grid keeps its vias out of a memory's halo. The rows stop 1.08 um
# from a memory, so with a halo of 1.08 um on all sides the rail along the
# first row below and above it had no via over the memory's width, and the
# east column's rail was fed from its west end alone: two clock
# buffers at its east end read 10.1 mV of VSS drop (1.45%) in run
# clean-1aa452e. The halo above and below is one row less than the rows' gap.
set memory_halo {1.08 0.81 1.08 0.81}

# The 64 x 28 memory draws 3.3 mW on 88 um2, and single-cut vias from the
# core's M5 straps to the M6 straps fed it: 11.1 mV of static drop (1.59%)
# against about 2.3 mV at the larger memories (run first-pass). Its own M5
# straps at a quarter of the core's pitch give it four times the vias to M4
# and to M6.
define_pdn_grid -name small_memory -voltage_domains CORE -macro -cells fakeram7_64x28 \
  -orient {R0 MY} -halo $memory_halo
add_pdn_stripe -grid small_memory -layer M5 -width 0.12 -spacing 0.072 -pitch 1.28 -offset 0.3
add_pdn_connect -grid small_memory -layers {M4 M5}

# Memories: supply pins on M4, reached from the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
  -orient {R0 MY} -halo $memory_halo
add_pdn_connect -grid memories -layers {M4 M5}
