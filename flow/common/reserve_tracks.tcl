# ----------------------------------------------------------------------------
# reserve_tracks.tcl  Obstructions on the tracks reserved for the SoC
# ----------------------------------------------------------------------------

# The track grid keeps four tracks in five, so the missing residue of each
# period is the reserved track. Its obstruction has the layer's wire width,
# which keeps every wire and strap at legal spacing from a future SoC wire.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set period_tracks 5

foreach name $::env(XAE_RESERVED_LAYERS) {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid == "NULL"} {
    utl::error FLW 920 "No tracks on $name"
  }
  set horizontal [expr {[$layer getDirection] == "HORIZONTAL"}]
  set tracks [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
  set pitch [expr {$horizontal ? [$layer getPitchY] : [$layer getPitchX]}]
  set period [expr {$period_tracks * $pitch}]

  set residues [lsort -integer -unique [lmap t $tracks {expr {$t % $period}}]]
  if {[llength $residues] != $period_tracks - 1} {
    utl::error FLW 921 "$name keeps [llength $residues] tracks in $period_tracks, expected [expr {$period_tracks - 1}]"
  }
  set reserved ""
  for {set k 0} {$k < $period_tracks} {incr k} {
    set candidate [expr {([lindex $residues 0] + $k * $pitch) % $period}]
    if {$candidate ni $residues} {
      set reserved $candidate
    }
  }

  set half_width [expr {[$layer getWidth] / 2}]
  set low  [expr {$horizontal ? [$die yMin] : [$die xMin]}]
  set high [expr {$horizontal ? [$die yMax] : [$die xMax]}]
  set count 0
  for {set position $reserved} {$position + $half_width <= $high} {incr position $period} {
    if {$position - $half_width < $low} {
      continue
    }
    if {$horizontal} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$position - $half_width}] \
        [$die xMax] [expr {$position + $half_width}]
    } else {
      odb::dbObstruction_create $block $layer [expr {$position - $half_width}] [$die yMin] \
        [expr {$position + $half_width}] [$die yMax]
    }
    incr count
  }
  puts "Reserved $count tracks on $name at [ord::dbu_to_microns $reserved] + [ord::dbu_to_microns $period] k um"
}
