# Top settings by stage

# Floorplan
set core_margin 1.08
set buffer_column 4.32
set slice_halo 1.08
set slice_channel 10.0
set end_channel 10.0
set strip_gap 5.4
set stats_width 24.0
set regfile_halo 2.0
set output_width 27.0
set corridor_width 15.0
set stage_width 40.0
set stage_pattern {cfg_stage%d_*}
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set followpin_layers {M1 M2}
# Straps as dense as the slice's, since the statistics strip draws about as much power per area as a slice
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513}
# M7 straps at twice the M6 pitch: the slices draw their current through them from feed points 40 um
# apart, and 0.544 um is the widest M7 that the kit allows
set strap_m7 {-width 0.544 -spacing 0.192 -pitch 2.7 -offset 2.0}
# A second set of M7 straps between those over the slices' west part (x = 11 to 111 um), where the
# extractor and the column of address and tag tables draw the most current per area, and where no
# signal of the top is routed on M7; 0.416 um wide, which keeps 0.198 um from the first set
set strap_m7_west {-width 0.416 -spacing 0.192 -pitch 2.7 -offset 11.514 -number_of_straps 37}
# M5 straps twice as dense over the regfiles, whose M4 rails otherwise reach M6 through too few vias
set macro_strap_m5 {-width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3}
set via_m6_m7 {-cut_pitch {0.34 0.08}}

# Scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {*_sync.*}
set scan_domains {clk_core {64 65 66 67 68 69 70 71 72 73 74 75 76 77 78} clk_fab {79}}
set scan_buffer BUFx2_ASAP7_75t_R

# Placement
set port_buffer BUFx2_ASAP7_75t_R
set port_buffer_fence hdr*
set place_density 0.60
set setup_margin 0
set slvt_limit 28.0
set routing_layers M2-M7

# Clock tree
set repair_setup_margin 15
set trunk_layer M7
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx12f_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_R
set cts_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set cts_max_skew 30
set hold_margin 10.0

# Routing
# The top's rows are mostly empty (about 55,000 um2 beside the slices), and filled with the
# narrow fillers alone they held 2.0 million instances, which made the routed database 628 MB
# and every timing session of the sign-off wait for the previous one. Decoupling cells fill the
# wide gaps: they add on-die capacitance on the supplies and cut the instance count.
set fill_cells {}
foreach width {x10 x6 x4 x2 x1} {
    foreach flavour {R L SL} { lappend fill_cells DECAP${width}_ASAP7_75t_$flavour }
}
lappend fill_cells FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL
