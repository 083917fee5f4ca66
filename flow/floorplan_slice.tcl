# Slice floorplan

source flow/common.tcl

# Read netlist and constraints
read_verilog $results/synth.v
link_design $::env(DESIGN_TOP)
read_constraints $::env(SDC_FLOW)
check_constraints

# Size the core from the netlist and the memories
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set site_width 0.054
set row_height 0.27
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $aspect)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_width * $aspect / $row_height))}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2 at %.0f%%" $cell_area $macro_area $core_area [expr {100 * $utilization}]]

initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin
source $::env(PLATFORM)/openRoad/make_tracks.tcl
align_tracks

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / 1000.0}]
set core_y0 [expr {[$core yMin] / 1000.0}]
set core_x1 [expr {[$core xMax] / 1000.0}]
set core_y1 [expr {[$core yMax] / 1000.0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "floorplan: core %.2f x %.2f um" [expr {$core_x1 - $core_x0}] $core_height]

# Find each condition's memories by master and hierarchy
proc condition_of {name} {
    if {![regexp {(\d+)\D*\.u_lookup} $name -> index] && ![regexp {(\d+)\D*u_(address|vector|tag)_table} $name -> index]} {
        error "floorplan: no condition index in $name"
    }
    return $index
}
proc find_memories {master_name table} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match "*u_${table}_table*" [$inst getName]]} {
            dict set found [condition_of [$inst getName]] $inst
        }
    }
    return $found
}
set vector_tables [find_memories fakeram7_64x256 vector]
set tag_tables [find_memories fakeram7_64x28 tag]
set address_tables [find_memories fakeram7_64x28 address]
set conditions [lsort -integer [dict keys $vector_tables]]
puts "floorplan: conditions $conditions"

# Snap a place to the site grid of the core, rounding down where asked
proc snap {value origin pitch {mode round}} {
    set steps [tcl::mathfunc::$mode [expr {($value - $origin) / $pitch}]]
    expr {$origin + $steps * $pitch}
}

# Zones from west to east
set vector_width 33.25
set vector_height 46.8
set small_width 14.63
set small_height 6.0
set column_l [expr {$core_x1 - $resolver_width - 2 * $vector_width - $channel_width}]
set column_r [expr {$column_l + $vector_width + $channel_width}]
puts [format "floorplan: extractor %.1f um, column L at %.1f, column R at %.1f" [expr {$column_l - $core_x0}] $column_l $column_r]

# Keep each tag table under its vector table while the pairs fit the column height; at nine or more
# conditions they do not, and the tag tables join the address-table stack instead
set per_column [expr {int(ceil([llength $conditions] / 2.0))}]
set pair_height [expr {$vector_height + $macro_halo + $small_height}]
set tags_in_columns [expr {$per_column * ($pair_height + $macro_halo) <= $core_height}]
set stack_height [expr {$tags_in_columns ? $pair_height : $vector_height}]
set slot [expr {$core_height / $per_column}]
puts "floorplan: $per_column lookups a column, tag tables [expr {$tags_in_columns ? {in the columns} : {beside the address tables}}]"

# Place the memory columns, condition 0 at the north end of column L
foreach condition $conditions {
    set row [expr {$condition % $per_column}]
    set top [expr {$core_y1 - $row * $slot - ($slot - $stack_height) / 2}]
    set vector_y [snap [expr {$top - $vector_height}] $core_y0 $row_height floor]
    set tag_y [snap [expr {$vector_y - $macro_halo - $small_height}] $core_y0 $row_height floor]
    if {$condition < $per_column} {
        set vector_x [snap $column_l $core_x0 $site_width]
        set tag_x [snap [expr {$column_l + $vector_width - $small_width}] $core_x0 $site_width]
        set orientation MY
    } else {
        set vector_x [snap $column_r $core_x0 $site_width]
        set tag_x $vector_x
        set orientation R0
    }
    place_macro -macro_name [[dict get $vector_tables $condition] getName] -location [list $vector_x $vector_y] -orientation $orientation
    if {$tags_in_columns} {
        place_macro -macro_name [[dict get $tag_tables $condition] getName] -location [list $tag_x $tag_y] -orientation $orientation
    }
}

# Stack the small tables at the east side of the extractor: address tables with their pins facing west
# to the hash, and tag tables that left the columns with their pins facing east to the channel
set small_tables {}
foreach condition $conditions {
    lappend small_tables [dict get $address_tables $condition] R0
    if {!$tags_in_columns} { lappend small_tables [dict get $tag_tables $condition] MY }
}
set count [expr {[llength $small_tables] / 2}]
set stack_height [expr {$count * $small_height + ($count - 1) * $address_table_gap}]
set small_x [snap [expr {$column_l - 2 * $macro_halo - $small_width}] $core_x0 $site_width]
set y [expr {($core_y0 + $core_y1 + $stack_height) / 2}]
foreach {inst orientation} $small_tables {
    set y [expr {$y - $small_height}]
    place_macro -macro_name [$inst getName] -location [list $small_x [snap $y $core_y0 $row_height floor]] -orientation $orientation
    set y [expr {$y - $address_table_gap}]
}

# Fix every macro in place
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Spread ports evenly along a west or east edge, north to south, leaving a gap at the middle for the clock
proc spread_pins {names edge layer} {
    set die [[ord::get_db_block] getDieArea]
    set x [expr {$edge eq "west" ? [$die xMin] / 1000.0 : [$die xMax] / 1000.0}]
    set y0 [expr {[$die yMin] / 1000.0 + 2.0}]
    set y1 [expr {[$die yMax] / 1000.0 - 2.0}]
    set middle [expr {($y0 + $y1) / 2}]
    set pitch [expr {($y1 - $y0) / ([llength $names] + 2)}]
    set y $y1
    foreach name $names {
        if {abs($y - $middle) < 1.5 * $pitch} { set y [expr {$y - 3 * $pitch}] }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
}
proc bus {name high} {
    set names {}
    for {set bit $high} {$bit >= 0} {incr bit -1} { lappend names "$name\[$bit\]" }
    return $names
}

# Place the clock at the middle of the east edge
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / 1000.0}]
set die_y_mid [expr {([$die yMin] + [$die yMax]) / 2000.0}]
place_pin -pin_name clk_core -layer $pin_layer_horizontal -location [list $die_x1 $die_y_mid] -force_to_die_boundary

# Headers along the west edge, byte 0 to the north
spread_pins [concat hdr_valid [bus hdr_data 1023] [bus hdr_meta 63]] west $pin_layer_horizontal

# Results and reset along the east edge
spread_pins [concat res_valid res_hit [bus res_rule 6] [bus res_match 127] [bus res_meta 63] rst_n] east $pin_layer_horizontal

# Configuration to the north and scan to the south, both at the east end, next to the top's strip
set east_span [format "%.2f-%.2f" [expr {$die_x1 - $edge_pin_span}] [expr {$die_x1 - 2}]]
set_io_pin_constraint -pin_names [concat cfg_valid cfg_write [bus cfg_addr 7] [bus cfg_wdata 31] [bus cfg_rdata 31] cfg_error] -region top:$east_span
set_io_pin_constraint -pin_names [concat scan_en scan_mode [bus scan_in 15] [bus scan_out 15]] -region bottom:$east_span
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

# Cut rows round the macros and insert taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Write checkpoint
report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def
puts "floorplan: written $results/floorplan.odb"
