# Settings of the flow stages

# Outline
# Fixed at RTL freeze (53% of the frozen netlist at 1.6:1), so that later netlists keep the die
set die_width 1886.88
set die_height 1179.36
set margin_east_west 28.32
set row_height 3.78
set site_width 0.48
# Core origin snaps to the row grid, so the north and south margins are whole rows
set margin_north_south 18.90
set track_pitch_x 0.48
set track_pitch_y 0.42

# Macro rows: master, orientation and row. The two instances of a master go west and east in name order.
set macro_rows {
  RM_IHPSG13_2P_256x32_c2_bm_bist MX south
  RM_IHPSG13_1P_256x48_c2_bm_bist MX middle
  RM_IHPSG13_1P_256x64_c2_bm_bist R0 north
}
set middle_row_fraction 0.40
set middle_row_gap 20.16
set middle_row_end_min 250.0
set macro_halo_x 10.08
set macro_halo_y 7.56

# Pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_inset 10.0

# Grid
set followpin_width 0.44
set metal5_strap_width 1.6
set metal5_strap_pitch 30.24
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 75.6

# Routing
set signal_layers Metal2-Metal5

# Placement
set place_density 0.60

# Wire RC for the placement estimate, in kohm/um and pF/um
# Calibrated on run 07's routed database against its extraction at sign-off's slow scaling
# (1.12 times the capacitance) by scripts/calibrate_rc.py: the stock values read 1.53 times
# too little resistance and 1.11 times too little capacitance.
set wire_rc_signal {3.17421e-03 1.92179e-04}
set wire_rc_clock {2.66617e-03 1.61377e-04}

# Global routing
# Metal2 carries most pin access, so it keeps the most room.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set hold_margin 0.05
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell sg13g2_antennanp
