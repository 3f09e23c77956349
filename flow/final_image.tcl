# Layout pictures: the routed wires, and the cells by unit

read_db $::env(FLOW_ODB)

proc show_base {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
}

proc draw_layout {} {
  # Signal and clock wires on M2 to M7, supply nets hidden
  show_base
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  save_image -width 1400 $::env(FLOW_IMAGE)

  # The cells of each unit, highlighted by instance name
  show_base
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Nets/*" visible true
  set group 0
  foreach unit {u_conv_array u_resolve u_warp u_hist_fill u_feature u_linebuf u_ingress u_egress} {
    select -name "${unit}*" -type Inst -highlight $group
    incr group
  }
  save_image -width 1400 [file rootname $::env(FLOW_IMAGE)]_units.png
}

gui::show draw_layout false
