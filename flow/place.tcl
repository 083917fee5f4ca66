# Placement with scan chains stitched by location

source flow/common.tcl
source flow/stitch.tcl
load_stage scan
set block [ord::get_db_block]

# Keep cells back from the memories' pin edges, where every pin needs a way out
if {[info exists pin_keepout]} {
    set keepout [expr {round($pin_keepout * 1000)}]
    set strips 0
    foreach inst [$block getInsts] {
        if {![string match fake* [[$inst getMaster] getName]]} { continue }
        set box [$inst getBBox]
        set pin [[$inst findITerm clk] getBBox]
        if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
            set x0 [expr {[$box xMin] - $keepout}]
            set x1 [$box xMin]
        } else {
            set x0 [$box xMax]
            set x1 [expr {[$box xMax] + $keepout}]
        }
        set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
        $blockage setSoft
        incr strips
    }
    puts "place: $strips soft blockages of $pin_keepout um beside the memory pin edges"
}

# Place for timing
set_routing_layers -signal $routing_layers
global_placement -timing_driven -density $place_density

# Stitch the chains along the placed flops
stitch_domains $scan_domains $scan_buffer

# Buffer every port, then place the new cells among the others
buffer_ports -buffer_cell $port_buffer

# Keep the port buffers through repair, which otherwise removes some of them as it rebuffers
if {[info exists keep_port_buffers] && $keep_port_buffers} {
    set kept 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $port_buffer && [regexp {^(input|output)\d+$} [$inst getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    puts "place: $kept port buffers kept through repair"
}

# Fence the header port buffers into the column of rows west of the slices
if {[info exists port_buffer_fence]} {
    set west [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMin] : 1e12}
    }]]
    set core [$block getCoreArea]
    set region [odb::dbRegion_create $block port_buffers]
    odb::dbBox_create $region [$core xMin] [$core yMin] [expr {$west - round($slice_halo * 1000)}] [$core yMax]
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region port_buffers]
    set fenced 0
    foreach bterm [$block getBTerms] {
        if {![string match $port_buffer_fence [$bterm getName]] || [$bterm getNet] eq "NULL"} { continue }
        foreach iterm [[$bterm getNet] getITerms] {
            $group addInst [$iterm getInst]
            incr fenced
        }
    }
    puts "place: $fenced header port buffers fenced west of the slices"
}
global_placement -incremental -density $place_density

# Move the output port buffers onto their pins, since a hand-off view puts the wire between buffer and pin on the pin
if {[info exists port_buffer_at_pins]} {
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ni $port_buffer_at_pins || [$bterm getNet] eq "NULL"} { continue }
        set pin [$bterm getBBox]
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr moved
        }
    }
    puts "place: $moved port buffers moved onto their pins"
}

# Repair slew, load and fanout, which builds the shift enable's buffer tree
estimate_parasitics -placement
repair_design

# Size and buffer the late paths, which the placer's own repair leaves short of the clock
repair_timing -setup -setup_margin $setup_margin

# Legalize
detailed_placement

# Repair again where legalization moved buffers away, as out of a fence, and legalize the repairs
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
hook place

# Report timing at the slow corner
estimate_parasitics -placement
check_constraints
report_checks -path_delay max -group_path_count 10 -format end > $results/place_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $results/place_setup_paths.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_design_area
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} { incr cells }
}
puts "place: $cells cells"
check_flavours $slvt_limit

write_db $results/place.odb
write_def $results/place.def
puts "place: written $results/place.def"
