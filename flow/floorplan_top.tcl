# Top floorplan

source flow/common.tcl

# Read netlist and constraints
read_verilog $results/synth.v
link_design $::env(DESIGN_TOP)
read_constraints $::env(SDC_FLOW)
check_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set site_width 0.054
set row_height 0.27

# Snap a place to a grid from an origin, rounding down where asked
proc snap {value origin pitch {mode round}} {
    set steps [tcl::mathfunc::$mode [expr {($value - $origin) / $pitch}]]
    expr {$origin + $steps * $pitch}
}

# Find the slices and the statistics regfiles by master and hierarchy
set slices {}
set regfiles {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        arborg_slice {
            if {![regexp {u_slice(\d+)$} $name -> port]} { error "floorplan: unexpected slice $name" }
            dict set slices $port $inst
        }
        fakeregfile_128x64 {
            if {![regexp {u_stats(\d+)\.u_word(\d+)} $name -> port word]} { error "floorplan: unexpected regfile $name" }
            dict set regfiles $port $word $inst
        }
    }
}
set ports [lsort -integer [dict keys $slices]]
set slice_master [$db findMaster arborg_slice]
set slice_width [expr {[$slice_master getWidth] / 1000.0}]
set slice_height [expr {[$slice_master getHeight] / 1000.0}]
set regfile_master [$db findMaster fakeregfile_128x64]
set regfile_width [expr {[$regfile_master getWidth] / 1000.0}]
set regfile_height [expr {[$regfile_master getHeight] / 1000.0}]
puts [format "floorplan: %d slices of %.2f x %.2f um" [llength $ports] $slice_width $slice_height]

# Size the die: port buffer column, slice column, and the statistics strip
set slice_x [expr {$core_margin + $buffer_column + $slice_halo}]
set strip_x [expr {$slice_x + $slice_width + $strip_gap}]
set regfile_x [expr {$strip_x + $stats_width + $regfile_halo}]
set core_width [expr {$regfile_x + $regfile_width + $regfile_halo + $output_width - $core_margin}]
set core_height [expr {[llength $ports] * $slice_height + ([llength $ports] - 1) * $slice_channel + 2 * $end_channel}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_height / $row_height))}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin
source $::env(PLATFORM)/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / 1000.0}]
set die_y1 [expr {[$die yMax] / 1000.0}]
puts [format "floorplan: die %.2f x %.2f um, strip at %.2f, regfiles at %.2f" $die_x1 $die_y1 $strip_x $regfile_x]

# Stack the slices along the west edge, slice 0 to the north, with a channel above slice 0 and
# below slice 3 for the configuration and scan wires to their pins on those edges
set pitch [expr {$slice_height + $slice_channel}]
set slice_y {}
foreach port $ports {
    set y [snap [expr {$core_y1 - $end_channel - $slice_height - $port * $pitch}] $core_y0 $row_height floor]
    dict set slice_y $port $y
    place_macro -macro_name [[dict get $slices $port] getName] -location [list [snap $slice_x $core_x0 $site_width] $y] -orientation R0
}

# Fence each slice's configuration stage into the east end of the channel above it, over the
# slice's configuration pins, so that the stage's wires to the slice stay short
foreach port $ports {
    set x0 [expr {round(($slice_x + $slice_width - $stage_width) * 1000)}]
    set x1 [expr {round(($slice_x + $slice_width + $strip_gap) * 1000)}]
    set y0 [expr {round(([dict get $slice_y $port] + $slice_height) * 1000)}]
    set y1 [expr {$y0 + round($slice_channel * 1000)}]
    set region [odb::dbRegion_create $block config_stage$port]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region config_stage$port]
    foreach inst [$block getInsts] {
        if {[string match [format $stage_pattern $port] [$inst getName]]} { $group addInst $inst }
    }
    puts "floorplan: [llength [$group getInsts]] configuration stage cells of port $port fenced above u_slice$port"
}

# Stack each port's seven regfiles in line with its slice, pins facing west to the statistics logic
foreach port $ports {
    set words [lsort -integer [dict keys [dict get $regfiles $port]]]
    set gap [expr {($slice_height - [llength $words] * $regfile_height) / ([llength $words] - 1)}]
    set y [expr {[dict get $slice_y $port] + $slice_height}]
    foreach word $words {
        set y [expr {$y - $regfile_height}]
        place_macro -macro_name [[dict get $regfiles $port $word] getName] \
            -location [list [snap $regfile_x $core_x0 $site_width] [snap $y $core_y0 $row_height floor]] -orientation R0
        set y [expr {$y - $gap}]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Put each header pin on the west edge at the height of the slice pin that it feeds
foreach port $ports {
    set inst [dict get $slices $port]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match hdr_* $pin]} { continue }
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        place_pin -pin_name [string map [list hdr_ "hdr${port}_"] $pin] -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    }
}

# Spread each port's result pins along the east edge in line with its slice
foreach port $ports {
    set names [concat res${port}_valid res${port}_hit]
    for {set bit 6} {$bit >= 0} {incr bit -1} { lappend names "res${port}_rule\[$bit\]" }
    for {set bit 127} {$bit >= 0} {incr bit -1} { lappend names "res${port}_match\[$bit\]" }
    set y0 [dict get $slice_y $port]
    set step [expr {$slice_height / ([llength $names] + 1)}]
    set y [expr {$y0 + $slice_height - $step}]
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_x1 $y] -force_to_die_boundary
        set y [expr {$y - $step}]
    }
}

# Core clock and reset just north of the middle of the east edge, between the results of slices 1 and 2
set middle [expr {$die_y1 / 2}]
place_pin -pin_name clk_core -layer $pin_layer_horizontal -location [list $die_x1 [expr {$middle + 2.0}]] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $pin_layer_horizontal -location [list $die_x1 [expr {$middle + 3.0}]] -force_to_die_boundary

# Host port over the strip's north end, scan pins on the south edge under the strip
proc ports_like {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}
set_io_pin_constraint -pin_names [ports_like {ahb_* clk_fab}] -region [format "top:%.2f-%.2f" $strip_x [expr {$die_x1 - 2}]]
set_io_pin_constraint -pin_names [ports_like {scan_*}] -region [format "bottom:%.2f-%.2f" $strip_x [expr {$die_x1 - 2}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

# Cut rows round the macros and insert taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $slice_halo -halo_width_y $slice_halo

# Keep a corridor along the east edge nearly free for the repeaters of a later change. The blockage is soft:
# a partial one leaves the fixed taps under it failing the legality check.
create_blockage -region [list [expr {$core_x1 - $corridor_width}] $core_y0 $core_x1 $core_y1] -soft

# Write checkpoint
report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def
puts "floorplan: written $results/floorplan.odb"
