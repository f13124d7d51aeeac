# Flow settings for coronet_pua

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set vt_flavors {L SL}
set macro_masters {fakeram_256x128 fakeregfile_128x64}
set macro_view_dir build/flow/macros
set macro_pin_layer M4
set macro_pin_clearance 0.1

# Constraints
set functional_constraints constraints/func.sdc

# Floorplan: the outline is fixed at RTL freeze, a core of 5,978 sites by 240 rows (322.812 x 64.800 um) inside
# a 1.08 um margin, sized at 1.0's 50% starting utilization and 5:1
set utilization 0.50
set aspect_ratio 5.0
set core_sites 5978
set core_rows 240
set core_margin 1.08
set macro_halo 2.0
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L

# Macro columns along the strip, as fractions of the core width
set bank_span {0.090 0.305}
set history_span {0.305 0.835}
set fifo_span {0.835 1.0}

# Pins
set pin_layer_west_east M4
set pin_layer_north_south M5
set pin_pitch_west_east 0.432
set pin_pitch_north 0.528
set pin_pitch_south 0.768
set pin_length 0.24

# Routing layers
set signal_layer_bottom M2
set signal_layer_top M7
set reserved_layers {M6 M7}
set reserved_every 4
set abstract_pin_clearance 0.1

# Power grid
set rail_width 0.018
set m8_width 0.2
set m8_pitch 5.4
set m9_width 1.6
set m9_spacing 1.6
set m9_pitch 10.8

# Drop row pieces too short to hold a strap of each net
set row_min_width [expr {$m9_pitch + $m9_width + 0.2}]

# Padding
set padding_sites 1
set padding_signal_pins 5

# Placement
set place_density 0.60
set scan_chains 16
set scan_unit_chains 1

# Clock trees
set clock_layer_bottom M5
set clock_layer_top M6
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_rib_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_dont_use {BUF*_SL INV*_SL CKINV*_SL HB*_SL}
set clock_rib_pitch 36.0
set clock_max_skew 50
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_macro_buffer BUFx8_ASAP7_75t_L
set clock_balance_tolerance 20
set clock_delay_step 30
set clock_balance_rounds 6
set hold_margin 15
# The reset bound to sec_ready closes within a few ps, and the flow's extraction reads it up to 9 ps better than
# sign-off's, so setup repair after the tree aims 25 ps above zero
set setup_margin 25
set eco_hold_margin 5
set port_buffer BUFx2_ASAP7_75t_L
set clock_pin_access 0.5

# Routing
set routing_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Layout
set gds_allow_empty fake.*
