# Murun-HDPC top level, port sides

# The core clock enters at the spine's centre on the south edge, under its trunk.
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set centre [expr {$die_width / 2}]

# streams, core clock, reset and scan on the south edge, the register port on the north edge
clear_io_pin_constraints
set_io_pin_constraint -pin_names [get_ports {s_axis_*}] \
  -region bottom:[expr {$centre - 112}]-[expr {$centre - 12}]
set_io_pin_constraint -pin_names [get_ports {rst_n scan_en scan_in[*] scan_out[*]}] \
  -region bottom:[expr {$centre - 11}]-[expr {$centre + 11}]
set_io_pin_constraint -pin_names [get_ports {m_axis_*}] \
  -region bottom:[expr {$centre + 12}]-[expr {$centre + 112}]
set_io_pin_constraint -pin_names [get_ports {reg_* clk_reg rst_reg_n}] \
  -region top:[expr {$centre - 40}]-[expr {$centre + 40}]

place_pin -pin_name clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.48} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
