# ----------------------------------------------------------------------------
# write_views.tcl  Abstract and one-corner Liberty view of a placed level
# ----------------------------------------------------------------------------

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output and hides hold misses at the level above.
set level  $::env(XAE_LEVEL)
set corner $::env(XAE_CORNER)
set views  $::env(XAE_VIEWS)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(XAE_LIBS) {
  read_liberty $lib
}
read_db $::env(XAE_ODB)

# With XAE_TIMING_VIEW set the constraints leave out set_driving_cell, which
# write_timing_model would count into every arc from the clock port
set ::env(XAE_TIMING_VIEW) 1
read_sdc $::env(XAE_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_${corner} $views/${level}_${corner}.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/${level}.lef
}
puts "Views: $views/${level}_${corner}.lib"
