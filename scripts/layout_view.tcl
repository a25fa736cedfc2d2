gui::clear_highlights -1
gui::clear_selections
gui::fit

# PLACEMENT VIEW
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# ROUTING VIEW
# The routed picture shows the signal wires and the supply straps under the coloured flops.
if {[info exists ::env(PICTURE_ROUTING)]} {
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Shape Types/Special Routing/*" visible true
  gui::set_display_controls "Nets/*" visible true
}

# UNITS BY COLOUR
# Flops keep their unit's prefix in the flat netlist, so they show where each unit was placed.
set group 0
foreach unit {u_predistorter u_interpolator u_modulator u_capture u_adaptation u_controller u_ring_node u_ingress} {
  select -type Inst -name "${unit}.*" -highlight $group
  incr group
}

save_image -resolution 0.35 $::env(PICTURE_PNG)
