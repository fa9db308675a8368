# FLOORPLAN
set core_utilization 0.53
set core_aspect 0.75                 ;# height over width
set core_outline {174.690 131.220}   ;# core width and height in um, fixed at RTL freeze
# The pins were fixed with release 1.0's abstract, which the SoC floorplan holds, so every later layout in this
# outline copies each signal pin's shape from it.
set pin_abstract views/hayward_bru.lef
set core_margin 1.08
set site asap7sc7p5t
set pin_channel 10.0                 ;# rows facing a macro's pin edge
set mac_channel 38.0                 ;# between the weight macros' read-data edges
set macro_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
set pin_layer_west_east M4
set pin_layer_south M5
set pin_pitch_rows 1                 ;# layer stream pins, one a row, so each slice register sits beside its pin

# POWER GRID
set soc_grid_pitch 20.0              ;# M8 and M9 straps of the SoC grid
set soc_grid_width 1.6

# SLICES
set layer_stages {u_blender.layer_q u_blender.hold_sample u_blender.sample2 u_blender.sample3}
set layer_slice_gap 2.0              ;# um between pipeline stages, for the logic between them
set mac_columns {u_network.u_mac_array.u_column_0 u_network.u_mac_array.u_column_1
                 u_network.u_mac_array.u_column_2 u_network.u_mac_array.u_column_3}
set mac_registers {accumulator_q 24 weight_q 64 activation_q 64}   ;# west to east in each column slice
set mac_paired {weight_q activation_q}                              ;# their slot columns alternate
set mac_slice_gap 1.0                ;# um beside each register, for its weight select and product logic
set mac_strap_clearance 0.2          ;# um between a column slice register and an M5 strap

# PLACEMENT
set place_density 0.62
set mac_band_density 0.55            ;# cap in the band of the weight macros' read-data pins
set mac_band_margin 2.7              ;# um beyond the band's end pins
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_buffers_per_input 5         ;# room kept free beside each macro input
set hold_room_density 0.2            ;# cap in that room during global placement
set scan_chain_count 8
set lockup_latch DLLx1_ASAP7_75t_L

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* DHLx* DLLx* ICG*}
set signal_layers M2-M7
set clock_layers M4-M7
