# ----------------------------------------------------------------------------
# picture.tcl  Layout picture of a level
# ----------------------------------------------------------------------------

read_db $::env(XAE_ODB)

# Congestion needs the global router's own grid, which the database does
# not keep, so the picture's session routes the level again
set kind [expr {[info exists ::env(XAE_PICTURE)] ? $::env(XAE_PICTURE) : "place"}]
if {$kind eq "congestion"} {
  set_routing_layers -signal $::env(XAE_SIGNAL_LAYERS) -clock $::env(XAE_CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(XAE_SIGNAL_LAYERS) 0.25
  foreach {layer adjustment} $::env(XAE_GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 30 -allow_congestion
}

proc draw_picture {} {
  global kind
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Cells and macros only for a placed level: rails and straps would cover
  # them, and the reserved-track obstructions cover M6 and M7 whole
  if {$kind eq "place" || $kind eq "congestion"} {
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
      gui::set_display_controls "Layers/$layer" visible false
    }
  }

  # Routed level: clock nets alone over the cells
  if {$kind eq "clock"} {
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
  }
  if {$kind eq "congestion"} {
    gui::set_heatmap Routing rebuild
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  }

  # One pixel to 0.2 um keeps single cells visible, and the top is kept to
  # 1,200 pixels across
  set die [[ord::get_db_block] getDieArea]
  set resolution [expr {max(0.2, [ord::dbu_to_microns [$die dx]] / 1200.0)}]
  gui::fit
  save_image -resolution $resolution $::env(XAE_IMAGE)
}

gui::show draw_picture false
