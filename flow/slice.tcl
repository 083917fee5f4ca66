# Slice settings by stage

# Floorplan
set utilization 0.56
set aspect 1.5
set core_margin 1.08
set channel_width 40.0
set resolver_width 10.0
set macro_halo 2.0
set address_table_gap 3.0
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5
set edge_pin_span 60.0

# Power grid
set followpin_layers {M1 M2}
# M5 straps every 2.7 um, since rows that end at a macro halo are fed from one side only
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set macro_strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
set short_macro_strap_m5 {-width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3}

# Scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {}
set scan_domains {clk_core {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}}
set scan_buffer BUFx2_ASAP7_75t_R

# Placement
set port_buffer BUFx2_ASAP7_75t_R
# Output port buffers on their pins, since the hand-off view puts the wire between buffer and pin on the pin
set port_buffer_at_pins OUTPUT
# Port buffers kept through repair, which removed one input's buffer as it rebuffered the net
set keep_port_buffers 1
set place_density 0.55
set pin_keepout 4.0
set setup_margin 0
set slvt_limit 28.0
set routing_layers M2-M6

# Clock tree
set cts_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set cts_max_skew 30
set memory_driver BUFx16f_ASAP7_75t_R
set delay_buffer BUFx2_ASAP7_75t_R
set memory_lead 50.0
set hold_margin 10.0

# Routing
set fill_cells {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
